make signoff on the layout of 2cb9802
=====================================

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran on a clean clone of commit ``2cb9802``, with an empty
build folder, alone on the machine. The flow built both levels to GDS; the slice's whole sign-off ran,
and then the project's own checks. The slice's run failed only its record check, and the Makefile of
that commit made the top's run wait for the slice's, so ``make -k`` skipped it; commit ``c7c3cae`` lifts
that dependency. The top's whole sign-off then ran by hand in the same clone, with ``--record``:
``signoff run signoff/rtu_top.toml -j 14 --record --out build/signoff/rtu_top``.

Between the two, a ``make routed-pictures THREADS=4`` in the clone rebuilt both layouts at four threads,
since the thread count is part of every stage's signature, and a first top run started on them was
stopped. ``make route-slice views-slice route-top THREADS=8`` then built the layouts again: the slice's
final DEF has the checksum that the slice's sign-off recorded as its input (``a94c468c``), and the
top's finishing stage gives the same figures as in ``make signoff`` (setup +8.3 ps, hold +9.4 ps), so
the top's run is on the layout of ``make signoff``.

Slice
-----

``signoff run signoff/rtu_slice.toml -j 14`` (in ``make signoff``): SIGNOFF FAIL, 28 checks passed,
``record`` failed::

    PASS  slack        48 of 48 items passed, 125 s
    PASS  drc          3 of 3 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 615 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       15 of 19 items passed, 0 s
            fail measured: 1 recorded figures were not measured: max_delays_ns
            fail excepted_endpoints: 8, recorded as 1064 (within 0.02)
            fail exceptions: 6, recorded as 10 (within 0.02)
            fail wire_length_um: 4.313e+05, recorded as 4.7778e+05 (within 9.56e+03)

The recorded figures were those of the earlier layouts, whose constraints bounded the raw reset with a
``set_max_delay`` and had ten exceptions. They were renewed on the same layout with ``signoff run
signoff/rtu_slice.toml --only exceptions,routing --record``, which wrote the three figures into
``runs/signoff.csv``, but kept the stale ``max_delays_ns``, which the next run then failed as not measured.
A whole run with ``--record`` on the same layout and GDS (``signoff run signoff/rtu_slice.toml -j 14
--record``, 15 minutes) then says SIGNOFF PASS, 28 checks passed, and rewrote the slice's rows::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

After it, ``signoff run signoff/rtu_top.toml --only levels`` passes on the top (1 of 1).

Top
---

``signoff run signoff/rtu_top.toml -j 14 --record`` (70 minutes): SIGNOFF FAIL, 26 checks passed::

    FAIL  slack        47 of 48 items passed, 1001 s
            fail setup/func/SS: -0.000213 ns (at least 0), host_req_data[686] to
                 gen_host[7].u_h0.fwd_data_out[14]$_DFF_P_/D; 1 of 92134 endpoints miss
    PASS  mutants      2 of 2 items passed, 1354 s
    PASS  lvs          7 of 7 items passed, 1640 s
    PASS  ir           2 of 2 items passed, 2500 s
    FAIL  clocks       14 of 16 items passed, 3416 s
            fail port_skew/func/SS/clk: 0.050334 ns (at most 0.034),
                 gen_host[0].u_h0.fwd_data_out[25]$_DFF_P_/CLK at 0.4252, mean 0.4755;
                 744 of 1488 port registers over
            fail port_skew/func/TT/clk: 0.034725 ns (at most 0.034), ... 16 of 1488 port registers over
    PASS  drc          3 of 3 items passed, 3914 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rtu_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The setup miss and the port skew have one cause: the tree builder's tree reaches the west edge, beside
the clock pin, about 50 ps before the mean arrival at the top's registers, from which the host inputs'
340 ps budget counts, and nothing balances the port registers to that mean. The input wire to the west
host registers also carries four hold buffers. The flow read +8.3 ps on the same layout. Both stay
listed; a tree that balances the port registers, or a routed repair that aims higher, is the next work.

``levels`` failed because the slice's GDS had been written again (the rebuild above) after the slice's
own run, whose recorded input it no longer matched. The slice's measured power then did not enter the
top's, so this run's power (41.5 mW) and IR drop (0.60% VDD, 0.65% VSS) cover the top's own cells only,
against 525.6 mW and 1.88% with the slices on the layout of ``e3cce86``; they are not release figures.
Hold is +9.2 ps, DRC is clean on 593 of 2,961 windows, and the die is 288,349 um2 (goal 288,400).
``runs/signoff.csv`` holds the figures that this run recorded, so its top ``power_mw`` (41.5) lacks the
slices; the next whole run, with the slice judged first, will differ there and must record again.

Own checks
----------

From the same ``make signoff`` run, on the layouts of ``2cb9802``:

========================================  ============================================================
Check                                     Result
========================================  ============================================================
Routed checks (both levels)               pass: no router violation, unrouted net, unsupplied pin or
                                          unconstrained endpoint; slice +6.0 / +9.3 ps, top +8.3 / +9.4
Equivalence (``make equiv``)              EQUIVALENT at both levels
Scan shift                                pass through 4 and 36 chains; the opened link fails
Flat timing, SS                           fail on the slice port budgets only (listed); setup +6.0 ps,
                                          core skew 72.8 ps, boundary spread 46.5 ps
Flat timing, FF                           pass: hold +9.3 ps, core skew 41.9 ps, spread 32.9 ps
Four-state checks                         pass idle, with lookups and after a register read; the fault
                                          fails
Netlist latency                           17 cycles (bound 20)
Bus plan, routed                          passes only with its misses listed (``bus_*``); see below
Floorplan figures                         pass: slice 63.0%, 117.72 x 198.72 um; top 623.81 x 462.24 um;
                                          SLVT 7.7% and 15.2%; channels 8.86 um
SRAM clock offset                         pass: 27.4 to 32.8 ps ahead, plan 30 +/- 10 ps; fault fails
========================================  ============================================================

The bus plan check in that run was the earlier one, which failed on four hops from the completion
router to the X0 stations (304 to 350 um against 300). The present check (``scripts/check_bus_plan.tcl``
of ``4a12236``), run by hand on the same routed top with ``signoff/pending``, says BUS PLAN CHECK PASS
with its misses listed, after one more row (``bus_flight_reset_clear_FF``, two near reset stages at 29.8
and 29.9 ps against a least flight of 35 ps at FF).

Cells of the top by kind (``make final-figures``): 34,961 logic, 44,654 flops, 6,542 clock buffers,
960 clock gates, 49,032 hold buffers, 34,319 repair buffers and repeaters, 17,751 taps, 303,033 fill;
170,468 placed cells without taps and fill.

CI
--

The whole CI entry (``.ci/run`` with ``env -i`` and an empty ``HOME``) passed on a clean clone of
``234b9f5`` in 35 minutes at eight threads: the bench, coverage and mutation subset of sign-off at both
levels (the top's mutants 27 of 30 and 19 of 20), the flow of both levels through the routed ECO,
early sign-off, equivalence, the floorplan, bus-plan and scan checks with their faults, the placed
timing gate (slice +25.3 ps, top -3.5 ps against -34) and the routed checks with their fault.
