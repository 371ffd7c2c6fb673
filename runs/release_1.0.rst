Release 1.0
===========

Release 1.0 holds the layouts of commit ``b0b5a21``. That commit was cloned into an empty folder, and
``make signoff SIGNOFF_JOBS=12`` ran there, at the flow's default of eight threads, alone on the
machine but for ``make handoff`` in a second clone of the same commit. The flow built both levels to
GDS and the project's own checks ran. Its two sign-off runs were first called with ``--release
--record`` in ``SIGNOFF_FLAGS``, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). In the same clone the two
commands of ``make signoff-slice`` and ``make signoff-top`` then ran with ``--record``, the slice's first, and
after them ``signoff run signoff/NAME.toml --release`` at each level on the same layouts and GDS.
The final DEFs of the clone equal those of the working build of ``b0b5a21`` and of the hand-off
clone byte for byte; the slice's final DEF also equals that of ``2cb9802``.

Both levels say SIGNOFF PASS.

Slice
-----

``signoff run signoff/rtu_slice.toml -j 12 --record --out build/signoff/rtu_slice`` (13 minutes)::

    PASS  slack        48 of 48 items passed, 134 s
    PASS  clocks       10 of 10 items passed, 450 s
    PASS  drc          3 of 3 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 754 s
    PASS  ir           2 of 2 items passed, 764 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.5 ps, hold +8.3 ps, 60.47 mW, die 23,393 um2 (goal 23,400), as on ``2cb9802``.

Top
---

``signoff run signoff/rtu_top.toml -j 12 --record --out build/signoff/rtu_top`` (71 minutes)::

    PASS  slack        48 of 48 items passed, 1115 s
    PASS  mutants      2 of 2 items passed, 1858 s
    PASS  power        4 of 4 items passed, 1994 s
            note: each rtu_slice counts with the 60.47 mW of its own run
    PASS  ir           2 of 2 items passed, 2767 s
    PASS  clocks       16 of 16 items passed, 3552 s
    PASS  drc          3 of 3 items passed
            note: the deck ran on 593 of the die's 2961 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +3.0 ps at SS and hold +6.4 ps at FF; port-register skew 19.8 ps at SS, 12.5 ps at TT and
10.7 ps at FF (limit 34); 527.0 mW with the slices; IR drop 1.88% on VDD and 1.77% on VSS (limit
2.3%); coverage 99.2% of lines and 98.0% of branches; mutants 27 of 30 and 19 of 20; die 288,350 um2
(goal 288,400). The setup miss and the port skew of the layout of ``2cb9802`` are closed by the
routed clock balance (``runs/port_clocks.rst``).

Release runs
------------

``signoff run signoff/rtu_slice.toml -j 14 --release --out build/signoff-release/rtu_slice``
(12 minutes), after the slice's run with ``--record``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rtu_top.toml -j 14 --release --out build/signoff-release/rtu_top`` (65 minutes),
after the top's run with ``--record``::

    PASS  slack        48 of 48 items passed, 1031 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is the layouts of commit ``b0b5a21``, recorded by commit ``978facc``. A tag ``v1.0`` was made in
the working checkout and is not part of the repository; nothing depends on it.

Own checks
----------

In the same ``make signoff``:

======================================  ======================================================
Check                                   Result
======================================  ======================================================
Routed checks, both levels              pass; their faults fail as they should
Equivalence (``make equiv``)            EQUIVALENT at both levels
Scan shift                              4 chains (2,319 shifts) and 36 chains (14,885)
Four-state checks                       pass, the register read included
Netlist latency                         17 cycles (limit 20)
Floorplan, slice and top                pass (63.0%, SLVT 7.7% and 17.1%, channels 8.86 um)
SRAM clock offset                       27.4 to 32.8 ps ahead at SS (plan 30 +/- 10)
Bus plan, routed                        pass with 177 misses under its listed keys
Flat timing at FF                       pass: hold +6.6 ps, skew 37.7 ps, boundary 20.7 ps
Flat timing at SS                       fail on the slice port budgets only (listed): setup
                                        +6.0 ps, skew 80.3 ps, boundary 28.5 ps
======================================  ======================================================

``make handoff`` in a clean clone of ``b0b5a21`` wrote every view of the hand-off (``MANIFEST.txt``
lists 22 files), and each resolved SDC read back with the port delays of its source.

What stays open
---------------

- ``flat_timing_budgets``: at 12 slice port groups the top's side and at two the slice's side misses
  its share at SS, up to 71.4 ps on ``xreq_data``, with positive flat slack at every slice pin. Three
  attempts are recorded (``runs/closure_reset_budgets.rst``, ``runs/cfg_stations.rst``).
- The bus plan's flights, layer shares and four hop lengths (``bus_*`` in ``signoff/pending``).
- Review rows K7, K9 and K18 of the routed clock balance, and G2 (one phase of the clocks in the
  reset bench).
- The whole CI entry (``.ci/run``) was not run on ``b0b5a21`` before the release; the last whole run
  passed on ``234b9f5``.
