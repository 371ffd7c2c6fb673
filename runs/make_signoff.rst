make signoff from a clean checkout
==================================

``make signoff`` had run only in parts.
It ran end to end on a fresh machine, from a clean clone of commit ``5e67651`` with an empty build folder: ``make route-slice views-slice route-top`` first (synthesis to GDS of both levels, 9 minutes at eight threads on this machine), then ``make signoff SIGNOFF_JOBS=14``.
The flow's stages were then current, so ``make signoff`` went straight to the sign-off runs and the project's own checks.
Nothing else ran on the machine beside the sign-off runs.

Sign-off
--------

=========  ===============================  =====================  ========  ========================
Level      Verdict                          Checks passed          Time      Open
=========  ===============================  =====================  ========  ========================
rtu_slice  SIGNOFF PASS                     28                     16 min    none
rtu_top    SIGNOFF OPEN                     29                     61 min    mutants, 25 of 30 (bar 26)
=========  ===============================  =====================  ========  ========================

From the top's run::

    PASS  slack        48 of 48 items passed, 974 s
    PASS  gatesim      24 of 24 items passed, 1124 s
    OPEN  mutants      1 of 2 items passed, 1528 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed, 2393 s
    PASS  routing      6 of 6 items passed, 3400 s
    PASS  drc          3 of 3 items passed, 3665 s
            note: the deck ran on 593 of the die's 2961 windows; --seed draws others
    SIGNOFF OPEN rtu_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Every figure of both runs equals the recorded runs on the layouts of ``c692591`` (slice) and ``e3cce86`` (top) to the digits printed: slice setup +13.4 ps and hold +4.7 ps, 60.57 mW; top setup +2.2 ps, hold +8.1 ps, 525.55 mW, 186,149 timed endpoints, die 288,349 um2.
The flow is deterministic at a pinned thread count, and the flow files did not change since ``e3cce86``, so the layouts are the same.
The top's whole run took 61 minutes at 14 jobs on this machine, against 134 minutes on the earlier one.
The slice's run now also passes its lock check (28 checks against 27), because the limits could be compared.

Own checks
----------

The own checks ran after the sign-off runs, in the order of ``OWN_CHECKS``.
``make`` reported three of them failed, each a listed miss, and nothing else:

- ``flat-timing`` at SS: setup -80.1 ps (TNS -270.5 ps) on the core reset into slices 7 and 3 and on the top's host_rej_data outputs, with the top's side of most slice ports over its budget (``flat_timing_setup``, ``flat_timing_budgets``).
- ``flat-timing`` at FF: hold +5.2 ps, but the top's side of five slice ports over its hold budget, up to 49.1 ps on xreq_data (``flat_timing_budgets``).
- ``xcheck-read``: the four-state register read leaves ``cfg_ack`` unknown on the routed netlists (``xcheck_read_netlist``).

Passed: the routed checks (slice +5.3/+5.2 ps, top +6.0/+8.0 ps, the top's eight reset endpoints as listed), their fault, equivalence of both routed netlists with the RTL (EQUIVALENT), the scan shift through 4 and 36 chains and its fault, the flat skew fault, the four-state idle and lookup runs, netlist latency (17 cycles), the bus plan on the routed top (longest segment 387.5 um), the floorplan figures (utilization 63.4%, SLVT 11.3% and 16.2%, channels 8.86 um, die 623.81 x 462.24 um) and the SRAM clock offsets (23 to 109 ps ahead).

One figure of the flat run had not been held against the plan before: the arrival gap between a slice's port registers and the top's registers across the same pin.
The plan asks for 30 ps; the flat run gives 41.6 to 65.9 ps at SS over the eight slices (worst ``u_slice_7`` at ``cpl1_data[4]``) and 44.6 ps at FF.
The slices' registers are clocked 34 to 48 ps ahead of the top's on average (means 404.7 to 418.7 ps against 452.4 ps at SS), so the top's tree drives the slice clock pins earlier than the slices' own insertion calls for.
The slice's SS view gives its clock tree paths as 84 ps at least and 241 ps at most, and its registers spread over 56.8 ps in the flat run.
The slice's registers sit 218.6 ps behind its clock pin on average at SS (``make sram-offset``), so the flat means put the slice pins at 186 to 200 ps, and a pin plus the view's longest path (241 ps and up) lands at 427 to 441 ps, near the top's mean of 452.4 ps.
This is consistent with the top's tree balancing each slice clock pin against the longest clock tree path of the view rather than the registers' mean, which puts the slice's registers 23 ps or more early before the tree's own spread; this has not been confirmed in the tree's reports.
The fix needs a new top layout and a whole run of the top, so it is left for the next layout.
This is now listed as ``boundary_clock_spread``; sign-off's port-register skew at the slice (15.8 ps, limit 34) measures only the slice's side and passes.
