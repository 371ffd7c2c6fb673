Slice port shares as applied
============================

The bus plan gives every slice port a share of the period outside the slice (``doc/bus_plan.rst``,
slice port shares). ``cfg_rdata_valid`` takes 0.64, but the slice's functional constraints set it and
then matched it a second time with the read data's pattern::

    set_output_delay {*}$outside -max [expr {0.64 * $clk_period}] [get_ports cfg_rdata_valid]
    set_output_delay {*}$outside -max [expr {0.61 * $clk_period}] [get_ports cfg_rdata*]

A later delay on the same port, clock and edge without ``-add_delay`` replaces the earlier one, so the
slice was built, timed and signed off with 414.8 ps outside the slice at that pin instead of 435.2 ps,
20.4 ps looser than the plan, in every layout since the per-port shares came in. The port budget table
of the integration notes, the hand-off budget file and the flat check carried the same 414.8, since the
flat check took the last pattern that named a port.

Fix
---

- Every bus pattern in both modes at both levels is written ``NAME[*]``, and every scalar port by its
  whole name, so that no pattern reaches another port. The shift mode's lists of held ports name each
  port instead of ``xreq_*``, ``ctl_*``, ``stat_*`` and the like.
- ``make check-port-shares`` reads the functional constraints on the synthesized slice, writes them back
  as the timer applies them, and compares the maximum and minimum delay at every bit of every port, rise
  and fall, with the share and minimum in the bus plan's table. The table gained a minimum column and
  the scan ports' row for it. The check runs in CI and in the own checks of ``make signoff``.
- The flat check matches the slice's patterns as the timer does and stops where two patterns give one
  port the same delay.

On the constraints of ``3b5847f`` the new check fails on the one port, and on those of ``2b5fd3e`` it
passes for all 34 ports. ``make check-port-shares-fault`` puts the old pattern back into a copy, and the
check must fail on ``cfg_rdata_valid``::

    PORT cfg_rdata          output  32 bits  share 0.61  max applied   414.8 planned   414.8  min applied   0.0 planned   0.0  ok
    PORT cfg_rdata_valid    output   1 bits  share 0.64  max applied   414.8 planned   435.2  min applied   0.0 planned   0.0  FAIL
    PORT SHARES FAIL (1)

The flat check, run once by hand at FF on the layouts of ``2b5fd3e`` with the constraints of
``3b5847f``, stops as it should::

    FAIL the check stopped: slice constraints: cfg_rdata_valid takes its output min delay from more than one pattern (cfg_rdata_valid, cfg_rdata*)
    FLAT TIMING FAIL

Layout
------

The slice was laid out again on the restored share, and the top on the new slice views, by the flow of
``2b5fd3e`` at eight threads. ``2b5fd3e`` was cloned into an empty folder, and
``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran there.

The flow alone (``make ci-flow`` in the working build, eight minutes) gave the slice +10.4 ps of setup
and +5.1 ps of hold and the top +10.2 and +6.8 in each level's finishing stage. The clone's final DEFs
and netlists equal those of the working build byte for byte. ``make signoff`` took 120 minutes, and both
levels say SIGNOFF PASS.

``signoff run signoff/rtu_slice.toml -j 12 --record --out build/signoff/rtu_slice`` (15 minutes)::

    PASS  slack        48 of 48 items passed, 165 s
    PASS  clocks       10 of 10 items passed, 469 s
    PASS  drc          3 of 3 items passed, 588 s
            note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 841 s
    PASS  ir           2 of 2 items passed, 909 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone's folder for this run (it passed in the top's run
and in the release runs below). Setup +15.4 ps at SS and hold +4.5 ps at FF; port-register skew 8.6 ps;
54.53 mW; IR drop 0.311% on VDD and 0.489% on VSS (limit 0.7%); coverage 99.8% of lines and 99.5% of
branches; mutants 27 of 30 and 19 of 20; die 21,033 um2.

``signoff run signoff/rtu_top.toml -j 12 --record --out build/signoff/rtu_top`` (82 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        48 of 48 items passed, 1123 s
    PASS  power        4 of 4 items passed, 1573 s
            note: each rtu_slice counts with the 54.53 mW of its own run
    PASS  mutants      2 of 2 items passed, 2075 s
    PASS  ir           2 of 2 items passed, 2385 s
    PASS  clocks       16 of 16 items passed, 4324 s
    PASS  drc          3 of 3 items passed, 4902 s
            note: the deck ran on 555 of the die's 2773 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +9.0 ps at SS (``u_slice_7/cfg_rdata[2]`` into the configuration station) and hold +6.7 ps at FF;
port-register skew 10.0 ps at SS, 10.9 ps at TT and 12.9 ps at FF (limit 34); clock skew 53.5 ps;
478.7 mW with the slices; IR drop 1.66% on VDD and 1.56% on VSS (limit 2.3%); coverage 99.2% of lines
and 98.0% of branches; mutants 27 of 30 and 19 of 20; die 269,379 um2. The bench gives 8,000 lookups per
1,000 cycles, 6,985 with uniformly random channels, 8,000 after a core reset, and 17 cycles of latency.

In the same clone each level then ran with ``--release`` on the same layouts, the slice's first.
``signoff run signoff/rtu_slice.toml -j 12 --release --out build/signoff-release/rtu_slice`` (18 minutes,
beside ``make handoff`` and a CI run)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rtu_top.toml -j 12 --release --out build/signoff-release/rtu_top`` (75 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 4010 s
    PASS  drc          3 of 3 items passed, 4481 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` in the same clone wrote all 22 files of the hand-off in 14 minutes. Its slice port
budget file equals the table in ``doc/integration.rst``; its manifest names the checkout
``2b5fd3e-dirty``, since the ``--record`` runs rewrote ``runs/signoff.csv``. ``.ci/run`` passed on a clean
clone of ``b79bb69`` (the flow of ``2b5fd3e`` with the pending rows of these layouts), with an empty home
folder, in 40 minutes.

Own checks
----------

In the same ``make signoff``:

======================================  ======================================================
Check                                   Result
======================================  ======================================================
Port shares                             pass, 34 ports; the widened pattern is caught
Routed checks, both levels              pass (slice +10.4/+5.1 ps, top +10.2/+6.8 ps); their
                                        faults fail as they should
Equivalence (``make equiv``)            EQUIVALENT at both levels
Scan shift                              4 chains (2,162 shifts) and 36 chains (14,885); the
                                        opened link is caught
Four-state checks                       pass, idle, with a lookup from every host and with a
                                        register read; the open input is caught
Netlist latency                         17 cycles (limit 20)
Floorplan, slice and top                pass (62.7%, SLVT 10.7% and 16.4%, channels 8.64 um,
                                        die 1.26 to 1)
SRAM clock offset                       bucket banks 26.6 to 28.1 ps and tables 24.7 to 26.3 ps
                                        ahead at SS (plan 30 +/- 10); the moved leaf is caught
Bus plan, routed                        pass with 171 misses under its listed keys; the flight
                                        fault fails as it should
Flat timing at FF                       pass: hold +5.1 ps, core skew 28.3 ps, boundary 17.6 ps
Flat timing at SS                       fail on the slice port budgets only (listed): setup
                                        +10.0 ps, core skew 61.2 ps, boundary 17.6 ps
======================================  ======================================================

Before and after
----------------

==================================================  =====================  =====================
Figure                                              ``6c9c8e6``            ``2b5fd3e``
==================================================  =====================  =====================
``cfg_rdata_valid`` outside the slice               414.8 ps (0.61)        435.2 ps (0.64)
Slice sign-off setup, hold                          +17.1, +8.1 ps         +15.4, +4.5 ps
Top sign-off setup, hold                            +17.2, +7.4 ps         +9.0, +6.7 ps
Flat setup at SS, hold at FF                        +9.5, +8.2 ps          +10.0, +5.1 ps
Flat slack at the slice pins, setup and hold        +10.0, +48.5 ps        +16.4, +38.6 ps
``cfg_rdata_valid``: top's side, slice's side       -11.2, +55.9 ps        -4.0, +20.7 ps
Groups over their share at SS, top's side           six (worst 65.0 ps)    six (worst 52.6 ps)
Groups over their share at SS, slice's side         none                   one (1.1 ps)
Placed slice setup at ideal clocks                  -103.0 ps              +9.8 ps
Bus plan misses under listed keys                   173                    171
==================================================  =====================  =====================

The slice's side of ``cfg_rdata_valid`` lost the 20.4 ps that the share took back and keeps 20.7 ps.
The top's side misses the restored share by 4.0 ps: the read merge uses each slice's
``cfg_rdata_valid`` to select its 32 read data bits, so the pin drives three repeaters of the repairs
and a buffer of 30 loads before the merge's AO32 gate, and three more repeaters before its OR3 (u_slice_3
to the configuration station, 395.4 ps from the slice's output buffer to the station's input). The top
is laid out against the slice's timing views, so its repairs stop once its own slack is positive, not
at the share. The share was not changed: the miss is listed under ``flat_timing_budgets``, with the
other groups, whose figures moved with the new layout (``cfg_done`` and ``xreq_chan`` now miss,
``stat_clearing`` and ``req_data`` on the top's side no longer do), and the slice's side of ``req_data``,
short by 1.1 ps at ``u_slice_7/req_data[57]`` in the flat run though the slice's own sign-off meets it.

The placed slice now reads +9.8 ps at ideal clocks, so the row that listed its -103.0 ps on the layout
of ``6c9c8e6`` (``placed_wns_rtu_slice``) is gone from ``signoff/pending``. Flat timing was run at SS and
FF only. The slice and the top were laid out anew, so no ECO or metal patch was needed.
