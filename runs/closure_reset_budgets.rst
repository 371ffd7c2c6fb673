Core reset distribution and slice port budgets
==============================================

The ``make signoff`` run on a clean clone of ``5e67651`` (layout of ``e3cce86``) left flat timing
failing at SS by 80.1 ps, the four-state register read failing, eight unconstrained ``rst_n`` endpoints
at the top, and the top's side of most slice ports over its budget share. This record covers the reset
distribution, the bridge's tag and two passes at the slice port budgets. The top's clock trunk and the
slice's SRAM clock branches, built in the same layouts, have their own records (``top_clock.rst``,
``sram_offset.rst``). Every layout below was built by ``make route-slice views-slice route-top`` at
eight threads, and flat figures are ``make flat-timing`` on it.

Core reset
----------

The raw ``rst_n`` ran from the top's west pin to all eight slices through some 25 repair buffers and
reached slice 7's synchronizer after 753 ps::

    750.79 ^ u_slice_7/input4214/Y (BUFx2_ASAP7_75t_R)
    753.06 ^ u_slice_7/u_reset_sync.second_stage$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
    704.34   data required time
    -48.71   slack (VIOLATED)

and through the test bypass's consensus term into a gate of the slice (-80.1 ps). The top passed only
because its bound ignores clock latency. The bypass was removed from ``rtu_reset_sync``, and each
slice's ``rst_n`` now comes from a stage register beside its pin, with a port budget at the slice (recovery and
removal in its view). The changed plan was reviewed first (``doc/design_review.rst``, rows F1 to F4).

That first layout (commit ``fd5f0c2``) placed at -145.8 ps and finished at -68.1 ps (TNS -17,084 ps):
the synchronizer's output now drove about 44,000 synchronous resets in one cycle, 776 ps to the west
host stations. Every unit of the top then got a stage of its own (each bus station holds one, and the
crossbar, completion router, sequencer and bridge core side have one each), and a second review
(rows G1 to G4) fenced the synchronizer with the configuration station in the middle of the spine.
The synchronizer now drives only 41 stage clears; the least recovery slack among them is 66.2 ps (a
west host station) in the flat run of ``20c7aa0``.

The bridge's request tag is now reset with the request. The review found that a reset tag lets an old
acknowledge complete a new access after a management reset with a slow ``clk`` (row F1), so the core
side also ends an access whose request fell before it acknowledged; the handshake model, now with the
RTL's two core states, passes (1,744,440 states) and fails without that rule.

Slice port budgets
------------------

The flat run reports, for every slice port, its slack split at the budget point into the top's margin
and the slice's margin. Each port's share was taken as the top's need at its worst pin plus 10 ps,
limited so that the slice keeps 10 ps over its own need in the flat run and in its own timing. The
second pass took, for each port, the larger of the two layouts' needs, since the top's need at some
ports moved by up to 74 ps between two top layouts (``rej_valid``, 341 to 415 ps).

A port passes both sides only where the top's worst pin and the slice's worst pin need less than the
period together. At ``cfg_rdata``, ``cfg_wdata``, ``xreq_data`` and a few more they need more, although
flat slack at each single pin is positive, so those stay listed. Hold at FF passes at every port after
the first pass, where ``stat_clearing``'s minimum moved 10 ps towards the slice.

Results
-------

===========================  ====================  ================  ================  ================  ================
Figure                       before (``e3cce86``)  ``11d6058``       ``7873df6``       ``20c7aa0``       ``2cb9802``
===========================  ====================  ================  ================  ================  ================
Budget shares                bus plan              bus plan          first pass        second pass       second pass
Slice setup / hold, routed   +5.3 / +5.2           +14.8 / +9.4      +5.5 / +5.8       +1.2 / +2.1       +6.0 / +9.3
Top setup / hold, routed     +6.0 / +8.0           +6.4 / +8.8       +2.9 / +8.6       +1.4 / +5.8       +8.3 / +9.4
Top placed WNS               -8.0                  +32.6             not read          not read          not read
Top unconstrained endpoints  8                     0                 0                 0                 0
Flat setup at SS             -80.1                 +5.2              -12.8             +1.2              +6.0
Flat hold at FF              +5.2                  +8.8              +8.6              +2.1              +9.3
Core skew SS / FF            108.9 / 65.4          69.6 / 52.3       81.0 / 59.0       73.6 / 44.9       72.8 / 41.9
Boundary spread SS / FF      65.9 / 44.6           46.9 / 35.2       51.8 / 41.2       45.7 / 27.6       46.5 / 32.9
Port groups short at SS      30                    30                19                17                15
Worst short side at SS       152.0 (cfg_wdata)     167.1 (rej_data)  79.0 (xreq_data)  60.6 (cfg_rdata)  58.9 (cfg_rdata)
===========================  ====================  ================  ================  ================  ================

The last column is the layout of ``make signoff`` on a clean clone of ``2cb9802``, whose slice keeps the
outline of RTL freeze (the second pass had widened it by one site, past the die-area goal); its figures
are the flow's finishing stage and that run's own checks.

The flat setup miss of ``7873df6`` was at the top's ``chan_req_data`` and ``host_rej_data`` outputs,
whose budgets the flat run counts from the mean arrival over both levels, and which the top alone met
(+2.9 ps); the second layout meets it (+1.2 ps). The four-state register read passes on ``7873df6``
(``make xcheck-read``: 33 control outputs known for 559 cycles), and so do the routed checks and
``make sram-offset``.

The boundary spread is set by the slice clock trunk: on ``20c7aa0`` its east half is about 30 ps
slower than its west half (slice pins at 217.5 to 218.0 ps in the west and 245.7 to 248.0 ps in the
east at SS). The branch net east of the centre buffer is routed in 69 M6 and M7 pieces through the
denser east spine, against 10 in the west, at the same distance (126 um each way). It stays listed.

Open
----

- ``flat_timing_budgets``: on ``2cb9802``, 13 port groups short on the top's side and two on the
  slice's (``cpl0_data`` 11.0 ps, ``req_data`` 0.4 ps) after two passes of one method. A third, different attempt (stations or a
  held-bus multicycle path for the configuration bus, or per-bit budgets) was not made.
- ``boundary_clock_spread``: the trunk's east half, and the port-register spread of row K1.
- The margins move between layouts: slice +1.2 / +2.1 ps and top +1.4 / +5.8 ps on ``20c7aa0``, and
  +6.0 / +9.3 ps and +8.3 / +9.4 ps on ``2cb9802``, with the top's routed repair aiming at 10 ps.
