Timing exceptions narrowed to their reasons
===========================================

The whole sign-off on the routed block recorded 34,392 excepted endpoints
against 108,066 timed ones, about a third. Both figures are summed over the
four modes, and the first also over exception lines, so each bound and its
hold cut count the same endpoint twice. We listed every exception line with
the endpoints that it matches, by mode and kind, with the new
``make exceptions`` on the same routed layout, with the constraints as they were. It
gave the command's figure back exactly::

    mode func          23169 timed endpoints,   1056 matched by path exceptions summed over lines,    528 distinct (2.3%)
    mode shift         30864 timed endpoints,  16140 matched by path exceptions summed over lines,   8025 distinct (26.0%)
    all modes         108066 timed endpoints,  34392 matched by path exceptions summed over lines,  17106 distinct

Cause
-----

Nearly all of it came from the reset bound, which was given only
``-from [get_ports {rst_sym_n rst_mgmt_n}]``. In ``shift`` and
``shift_fresh``, ``test_mode`` bypasses the reset synchronizers, so the
bound and its hold cut reached every endpoint behind the resets::

    constraints/crossings.sdc:9  set_max_delay -ignore_clock_latency -from [get_ports {rst_sym_n rst_mgmt_n}] $crossing_bound
      func         9 (synchronizer reset pin 6, no check 3)
      shift        7551 (reset pin 7434, clock gate enable 58, data pin 47, synchronizer reset pin 12)

The written reason (assertion at the pin, release through a synchronizer)
covers only the clear pins of the three reset synchronizers. In shift there
is no synchronizer on the path, and removal was not checked anywhere. The 58
clock-gate enables and 47 data pins of the configuration logic are data
paths, not reset pins. In ``func`` the three extra endpoints were the
bypass inputs of the reset muxes, which the case analysis cuts: they carry
no check and were endpoints only because of the bound.

The other six lines match exactly what their reasons name, in every mode,
and were left as they are: 3 first-stage data pins of the synchronizers,
500 symbol-side captures of the holding registers (471 data pins of the
register copies, the live read data and the handshake state, and 29
clock-gate enables of the copies), and the 16 ``response_data`` pins.

Fix
---

The reset exceptions moved from ``constraints/crossings.sdc`` into
``func.sdc`` and ``func_fresh.sdc``, bounded ``-to`` the clear pins of the
synchronizers (``u_*_sync.u_sync.*/RESET_B``, 6 pins). In ``shift.sdc``
and ``shift_fresh.sdc`` the resets get the 40% test budget, like
``scan_en``: ``rst_sym_n`` on both clocks, since through the bypass of
``u_sym_active_sync`` it also reaches the management domain, and
``rst_mgmt_n`` on ``clk_mgmt``, the only clock that it reaches. Recovery,
removal, setup and hold are then timed at every one of those endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - timed endpoints, ``func`` and ``func_fresh`` each
     - 23,169
     - 23,166
   * - timed endpoints, ``shift`` and ``shift_fresh`` each
     - 30,864
     - 30,864
   * - excepted endpoints, ``func`` (distinct, summed over lines)
     - 528, 1,056
     - 525, 1,050
   * - excepted endpoints, ``shift`` (distinct, summed over lines)
     - 8,025, 16,140
     - 519, 1,038
   * - excepted endpoints, four modes summed over lines (the command's figure)
     - 34,392 of 108,066
     - 4,176 of 108,060

Timing
------

Each mode was timed at the slow and fast corner on the routed layout with
the sign-off's extracted parasitics, its Liberty views and propagated
clocks, once with the old and once with the new constraints. The old
figures agree with the whole sign-off within 2 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before (ns)
     - setup after (ns)
     - hold before (ns)
     - hold after (ns)
   * - ``func``, slow
     - +0.150
     - +0.150
     - +0.288
     - +0.288
   * - ``func``, fast
     - +2.491
     - +2.491
     - +0.097
     - +0.097
   * - ``func_fresh``, slow
     - +0.578
     - +0.578
     - +0.288
     - +0.288
   * - ``func_fresh``, fast
     - +2.549
     - +2.549
     - +0.111
     - +0.111
   * - ``shift``, slow
     - +1.741
     - +2.061
     - +0.288
     - +0.271
   * - ``shift``, fast
     - +5.220
     - +5.491
     - +0.097
     - +0.097
   * - ``shift_fresh``, slow
     - +2.043
     - +2.347
     - +0.288
     - +0.288
   * - ``shift_fresh``, fast
     - +5.337
     - +5.594
     - +0.111
     - +0.111

The functional modes do not move. In shift the worst setup was the reset
bound itself (5.45 ns of reset tree against 7.19 ns at
``u_survivor.u_surv_2.ram_data_in[62]``), which now times against the
40 ns shift clock with 17.81 ns to spare. The new removal checks give the
worst slack at ``u_sym_active_sync.u_sync.q`` (+0.27 ns slow, +0.11 ns fast
in ``shift``; +0.36 and +0.14 ns in ``shift_fresh``). Hold from the reset
ports into the configuration logic is at least +0.44 ns. No endpoint is
unconstrained in any mode.

The sign-off command was then run on the same layout with the new
constraints, for the checks that they touch (``--only
crossings,slack,sdc,constrained,exceptions``)::

    PASS  crossings    13 of 13 items passed, 148 s
    PASS  slack        84 of 84 items passed, 911 s
    PASS  exceptions   3 of 3 items passed, 1818 s
    PASS  constrained  33 of 33 items passed, 1818 s
    FAIL  sdc          41 of 43 items passed, 1819 s
            fail input_delay/shift: rst_mgmt_n, rst_sym_n: no [[timing.port]] gives input_ns (the SDC has [0, 16] ns against the mean clock arrival at slow_1p08V_125C)

Its figures are ours: ``excepted_endpoints`` 4,176, ``timed_endpoints``
108,060, 16 exceptions. The six new slack items are the removal checks in
shift, the least +0.105 ns (``shift``, fast). The crossing items are the
same 13 as before. The ``sdc`` failure asks for the resets' budget in the
configuration. With a ``[[timing.port]]`` entry for ``rst_sym_n`` and
``rst_mgmt_n`` in ``shift`` and ``shift_fresh`` (``input_pct = [0.0,
40.0]``, as for the other test inputs), ``sdc`` passed 43 of 43 items, and
``signoff/rxdsp.toml`` now has that entry.

Not covered
-----------

- The figures above are on the facing-pairs layout. The constraint files are
  inputs of synthesis and of the layout stages, so the final layout was made
  with them, and its whole sign-off gives the figures in ``runs/signoff.csv``.
- A case analysis is listed with the fanout of its port and is not judged
  by kind. Exceptions with ``-rise`` or ``-fall`` would be counted on both
  edges, and ``set_disable_timing`` or ``set_clock_groups`` stop the
  listing.
