Release 1.1
===========

Release 1.1 holds the layouts of commit ``6c9c8e6``, at ten descriptors per bucket (``runs/sizing.rst``,
design review row L1): five bucket banks a slice and 72 SRAMs. That commit was cloned into an empty folder,
and ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran there, at the flow's default of eight
threads (108 minutes), beside ``.ci/run`` in a second clone. The flow built both levels to GDS, each
level's whole sign-off ran with ``--record``, and the project's own checks followed. In the same clone
``signoff run signoff/NAME.toml --release`` then ran at each level on the same layouts, the slice's
first. The final DEFs of the clone equal those of the working build of ``6c9c8e6`` byte for byte.

The commits after ``6c9c8e6`` change records, documents and ``signoff/pending`` only; the flow, RTL,
constraints and sign-off configurations are those of ``6c9c8e6``.

Both levels say SIGNOFF PASS.

Slice
-----

``signoff run signoff/rtu_slice.toml -j 12 --record --out build/signoff/rtu_slice`` (14 minutes)::

    PASS  slack        48 of 48 items passed, 157 s
    PASS  clocks       10 of 10 items passed, 459 s
    PASS  drc          3 of 3 items passed, 571 s
            note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 809 s
    PASS  ir           2 of 2 items passed, 845 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +17.1 ps at SS and hold +8.1 ps at FF; port-register skew 9.5 ps; 54.43 mW; IR drop 0.546% on VDD
and 0.518% on VSS (limit 0.7%); coverage 99.8% of lines and 99.5% of branches; mutants 27 of 30 and 19
of 20; die 21,033 um2 (goal 23,400).

Top
---

``signoff run signoff/rtu_top.toml -j 12 --record --out build/signoff/rtu_top`` (75 minutes)::

    PASS  slack        48 of 48 items passed, 1137 s
    PASS  power        4 of 4 items passed, 1734 s
            note: each rtu_slice counts with the 54.43 mW of its own run
    PASS  mutants      2 of 2 items passed, 1927 s
    PASS  ir           2 of 2 items passed, 2835 s
    PASS  clocks       16 of 16 items passed, 4094 s
    PASS  drc          3 of 3 items passed, 4418 s
            note: the deck ran on 555 of the die's 2773 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +17.2 ps at SS and hold +7.4 ps at FF; port-register skew 8.1 ps at SS, 10.6 ps at TT and 11.6 ps at
FF (limit 34); clock skew 52.6 ps; 476.9 mW with the slices; IR drop 1.65% on VDD and 1.56% on VSS (limit
2.3%); coverage 99.2% of lines and 98.0% of branches; mutants 27 of 30 and 19 of 20; die 269,379 um2
(goal 288,400). The bench gives 8,000 lookups per 1,000 cycles, 6,985 with uniformly random channels,
8,000 after a core reset, and 17 cycles of latency, as at release 1.0.

Release runs
------------

``signoff run signoff/rtu_slice.toml -j 12 --release --out build/signoff-release/rtu_slice`` (11 minutes),
after the slice's run with ``--record``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rtu_top.toml -j 14 --release --out build/signoff-release/rtu_top`` (72 minutes),
after the top's run with ``--record``::

    PASS  clocks       16 of 16 items passed, 3795 s
    PASS  drc          3 of 3 items passed, 3978 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

In the same ``make signoff``:

======================================  ======================================================
Check                                   Result
======================================  ======================================================
Routed checks, both levels              pass (slice +11.5/+8.1 ps, top +9.5/+8.2 ps); their faults
                                        fail as they should
Equivalence (``make equiv``)            EQUIVALENT at both levels
Scan shift                              4 chains (2,162 shifts) and 36 chains (14,885); the opened
                                        link is caught
Four-state checks                       pass, idle, with a lookup from every host and with a
                                        register read; the open input is caught
Netlist latency                         17 cycles (limit 20)
Floorplan, slice and top                pass (62.9%, SLVT 12.1% and 16.6%, channels 8.64 um,
                                        die 1.26 to 1)
SRAM clock offset                       bucket banks 23.6 to 28.6 ps and tables 30.5 to 33.9 ps
                                        ahead at SS (plan 30 +/- 10); the moved leaf is caught
Bus plan, routed                        pass with 173 misses under its listed keys; the flight
                                        fault fails as it should
Flat timing at FF                       pass: hold +8.2 ps, core skew 38.9 ps, boundary 20.3 ps
Flat timing at SS                       fail on the slice port budgets only (listed): setup
                                        +9.5 ps, core skew 58.2 ps, boundary 26.0 ps
======================================  ======================================================

Against release 1.0 every own check is as good or better: flat setup +9.5 against +6.0 ps, hold +8.2
against +6.6 ps, core skew 58.2 against 80.3 ps, boundary spread 26.0 against 28.5 ps, and six port groups
over their shares at SS against fourteen.

Before this run, ``make signoff`` on a clean clone of ``c9c1af4`` failed the slice's IR drop (0.78%) and
the gate-level bench at one seed, and the top's tree stage then stopped on the fixed slice; the causes and
fixes are in ``runs/ten_descriptors.rst``.

Hand-off
--------

``make handoff`` in the same clone, beside the top's run with ``--release``, wrote every view of the hand-off
(``MANIFEST.txt`` lists 22 files) in 9 minutes. The manifest names the checkout ``6c9c8e6-dirty``: the
one changed file is ``runs/signoff.csv``, which the ``--record`` runs rewrote.

CI
--

``.ci/run`` passed on a clean clone of ``ed805a0`` (the flow of ``6c9c8e6`` with the placed-timing row for
the slice in ``signoff/pending``), with an empty home folder, beside the release run (34 minutes). On ``6c9c8e6`` itself
it had stopped at the placed-timing gate: the placed slice reads -103.0 ps at ideal clocks into the outer
range bank's write data, which the tree and routed repairs close (``placed_wns_rtu_slice`` in
``signoff/pending``).

What stays open
---------------

- ``flat_timing_budgets``: at six slice port groups the top's side misses its share at SS, up to 65.0 ps
  on ``xreq_data``, with positive flat slack at every slice pin (+10.0 ps setup, +48.5 ps hold).
- The bus plan's flights, layer shares and two hop lengths (``bus_*`` in ``signoff/pending``).
- The slice's placed setup at ideal clocks (``placed_wns_rtu_slice``).
- Review rows K7, K9 and K18 of the routed clock balance, and G2.
