Runs
====

Waratah-RTU is built at full size at two levels, the slice (``rtu_slice``, placed eight times) and the top (``rtu_top``).
This table holds every run so far, one row a level, and each run that decided something has a short record beside it.
Timing is at the slow corner with ideal clocks on placed wires until the clock tree is built.
Area is the die.

=======================  =========  ==================  ========  ========  =======  ========  =======  =============
Run                      Level      Stage reached       WNS (ps)  TNS (ps)  Hold     Overflow  DRC      Area (um)
=======================  =========  ==================  ========  ========  =======  ========  =======  =============
`First placement`_       rtu_slice  detailed placement  +9.4      0.0       not run  not run   not run  100.4 x 198.7
`First placement`_       rtu_top    detailed placement  -28.3     -499.0    not run  not run   not run  600.9 x 462.2
X0 on every slice link   rtu_top    detailed placement  +27.7     0.0       not run  not run   not run  600.9 x 462.2
`Sizing`_ at 8, 10, 12   both       synthesis           not run   not run   not run  not run   not run  not run
12 descriptors           rtu_slice  detailed placement  +22.9     0.0       not run  not run   not run  112.0 x 198.7
12 descriptors           rtu_top    detailed placement  +11.2     0.0       not run  not run   not run  600.9 x 462.2
Stitched, bus budgets    rtu_slice  detailed placement  +12.1     0.0       not run  not run   not run  112.0 x 198.7
Stitched, bus budgets    rtu_top    detailed placement  +21.9     0.0       not run  not run   not run  600.9 x 462.2
Stations fenced          rtu_top    detailed placement  +4.9      0.0       not run  not run   not run  600.9 x 462.2
`Mutants`_, first draw   both       bench               not run   not run   not run  not run   not run  not run
CI trial                 rtu_slice  detailed placement  +24.9     0.0       not run  not run   not run  112.1 x 198.7
CI trial                 rtu_top    detailed placement  +13.1     0.0       not run  not run   not run  600.9 x 462.2
`First route`_ at 0.63   rtu_slice  detailed route      -11.6     -86.4     +6.9     20%/130%  5,073    112.1 x 198.7
`First route`_ at 0.56   rtu_slice  finished (GDS)      +1.2      0.0       +5.0     23%/145%  0        117.7 x 198.7
Slice sign-off           rtu_slice  sign-off            +14.9     0.0       +4.4     not run   0        117.7 x 198.7
Top, east 99 um          rtu_top    finished (GDS)      -41.1     -2955.1   -14.7    not kept  0        600.9 x 462.2
Top, east 99 um, again   rtu_top    global route        -269.3    -44227.5  +1.6     not kept  not run  600.9 x 462.2
Top, east 122 um         rtu_top    finished (GDS)      -4.7      -16.4     +5.5     not kept  0        623.8 x 462.2
Top sign-off             rtu_top    sign-off (part)     +6.4      0.0       +1.8     not run   running  623.8 x 462.2
`Second route`_          rtu_slice  finished (GDS)      +7.8      0.0       +5.3     not kept  0        117.7 x 198.7
`Second route`_          rtu_top    finished (GDS)      +3.1      0.0       +9.0     not kept  0        623.8 x 462.2
Slice sign-off (2)       rtu_slice  sign-off            -0.4      -0.4      +7.3     not run   0        117.7 x 198.7
Budgets read on wires    rtu_slice  finished (GDS)      +5.3      0.0       +5.2     not kept  0        117.7 x 198.7
Budgets read on wires    rtu_top    finished (GDS)      +0.7      0.0       +8.0     not kept  0        623.8 x 462.2
Slice sign-off (3)       rtu_slice  sign-off            +13.4     0.0       +4.7     not run   0        117.7 x 198.7
Top setup target         rtu_top    finished (GDS)      +6.0      0.0       +8.0     not kept  0        623.8 x 462.2
Top sign-off (3)         rtu_top    sign-off            +2.2      0.0       +8.1     not run   0        623.8 x 462.2
`make signoff`_          rtu_slice  sign-off            +13.4     0.0       +4.7     not run   0        117.7 x 198.7
`make signoff`_          rtu_top    sign-off            +2.2      0.0       +8.1     not run   0        623.8 x 462.2
`Top clock`_             rtu_top    finished (GDS)      +0.5      0.0       +9.2     not kept  0        623.8 x 462.2
`SRAM offset`_           rtu_slice  finished (GDS)      +4.0      0.0       +5.2     not kept  0        117.7 x 198.7
`Reset and budgets`_     rtu_top    finished (GDS)      -68.1     -17084.0  +1.3     not kept  0        623.8 x 462.2
`Reset and budgets`_     rtu_slice  finished (GDS)      +14.8     0.0       +9.4     not kept  0        117.7 x 198.7
`Reset and budgets`_     rtu_top    finished (GDS)      +6.4      0.0       +8.8     not kept  0        623.8 x 462.2
`Reset and budgets`_     rtu_slice  finished (GDS)      +5.5      0.0       +5.8     not kept  0        117.7 x 198.7
`Reset and budgets`_     rtu_top    finished (GDS)      +2.9      0.0       +8.6     not kept  0        623.8 x 462.2
`Reset and budgets`_     rtu_slice  finished (GDS)      +1.2      0.0       +2.1     not kept  0        117.8 x 198.7
`Reset and budgets`_     rtu_top    finished (GDS)      +1.4      0.0       +5.8     not kept  0        624.2 x 462.2
`make signoff` 2cb9802   rtu_slice  sign-off            +15.5     0.0       +8.3     not run   0        117.7 x 198.7
`make signoff` 2cb9802   rtu_top    sign-off            -0.2      -0.2      +9.2     not run   0        623.8 x 462.2
`Port clocks`_ 02a2f8a   rtu_top    finished (GDS)      +5.5      0.0       +7.8     not kept  0        623.8 x 462.2
`Port clocks`_ 02a2f8a   rtu_top    sign-off (part)     +7.7      0.0       +7.6     not run   not run  623.8 x 462.2
`Port clocks`_ 499bdbc   rtu_top    finished (GDS)      +1.2      0.0       +7.8     not kept  0        623.8 x 462.2
`Port clocks`_ 499bdbc   rtu_top    sign-off (part)     -7.7      -128.6    +7.6     not run   not run  623.8 x 462.2
`Port clocks`_ 54f3bb8   rtu_top    finished (GDS)      +2.2      0.0       +6.6     not kept  0        623.8 x 462.2
`Port clocks`_ 54f3bb8   rtu_top    sign-off (part)     -0.7      -1.1      +6.4     not run   not run  623.8 x 462.2
`Port clocks`_ b0b5a21   rtu_top    finished (GDS)      +9.0      0.0       +6.6     not kept  0        623.8 x 462.2
`Port clocks`_ b0b5a21   rtu_top    sign-off (part)     +3.0      0.0       +6.4     not run   not run  623.8 x 462.2
`Cfg stations`_          rtu_top    finished (GDS)      -106.5    not kept  +5.0     not kept  0        623.8 x 462.2
`Release 1.0`_ b0b5a21   rtu_slice  sign-off            +15.5     0.0       +8.3     not run   0        117.7 x 198.7
`Release 1.0`_ b0b5a21   rtu_top    sign-off            +3.0      0.0       +6.4     not run   0        623.8 x 462.2
`Ten descriptors`_       rtu_slice  finished (GDS)      +8.9      0.0       +5.3     not kept  0        105.8 x 198.7
`Ten descriptors`_       rtu_top    finished (GDS)      -24.4     -1952.8   +9.4     not kept  0        600.9 x 462.2
`Ten descriptors`_       rtu_top    finished (GDS)      +13.9     0.0       +7.4     not kept  0        582.8 x 462.2
`Ten descriptors`_       rtu_top    finished (GDS)      +10.6     0.0       +9.0     not kept  0        582.8 x 462.2
`Ten descriptors`_       rtu_slice  finished (GDS)      +9.5      0.0       +9.2     not kept  0        105.8 x 198.7
`Ten descriptors`_       rtu_top    finished (GDS)      -10.0     -46.5     +8.0     not kept  0        582.8 x 462.2
`Ten descriptors`_       rtu_top    finished (GDS)      +6.8      0.0       +6.6     not kept  0        582.8 x 462.2
c9c1af4 slice sign-off   rtu_slice  sign-off            +16.3     0.0       +9.0     not run   0        105.8 x 198.7
`Ten descriptors`_       rtu_slice  finished (GDS)      +11.5     0.0       +8.1     not kept  0        105.8 x 198.7
`Ten descriptors`_       rtu_top    finished (GDS)      +9.5      0.0       +8.2     not kept  0        582.8 x 462.2
`Release 1.1`_ 6c9c8e6   rtu_slice  sign-off            +17.1     0.0       +8.1     not run   0        105.8 x 198.7
`Release 1.1`_ 6c9c8e6   rtu_top    sign-off            +17.2     0.0       +7.4     not run   0        582.8 x 462.2
`Port shares`_ 2b5fd3e   rtu_slice  finished (GDS)      +10.4     0.0       +5.1     not kept  0        105.8 x 198.7
`Port shares`_ 2b5fd3e   rtu_top    finished (GDS)      +10.2     0.0       +6.8     not kept  0        582.8 x 462.2
`Port shares`_ 2b5fd3e   rtu_slice  sign-off            +15.4     0.0       +4.5     not run   0        105.8 x 198.7
`Port shares`_ 2b5fd3e   rtu_top    sign-off            +9.0      0.0       +6.7     not run   0        582.8 x 462.2
`Matcher`_ ea93212       rtu_top    finished (GDS)      +12.1     0.0       +5.3     not kept  0        582.8 x 462.2
`Matcher`_ ea93212       rtu_slice  sign-off            +15.4     0.0       +4.5     not run   0        105.8 x 198.7
`Matcher`_ ea93212       rtu_top    sign-off            +14.0     0.0       +5.4     not run   0        582.8 x 462.2
`Held channel`_ 6bc6e47  rtu_top    finished (GDS)      -7.3      -42.7     +5.7     not kept  0        582.8 x 462.2
`Held channel`_ c70e030  rtu_top    finished (GDS)      +6.3      0.0       +5.8     not kept  0        582.8 x 462.2
`Held channel`_ c70e030  rtu_slice  sign-off            +15.4     0.0       +4.5     not run   0        105.8 x 198.7
`Held channel`_ c70e030  rtu_top    sign-off            +6.6      0.0       +4.7     not run   0        582.8 x 462.2
`Matcher ECO`_ 2b5fd3e   rtu_top    finished (GDS)      +10.2     0.0       +6.8     not kept  0        582.8 x 462.2
`Matcher ECO`_ 2b5fd3e   rtu_top    sign-off            +9.0      0.0       +6.7     not run   0        582.8 x 462.2
`Matcher ECO`_ 73b22cd   rtu_top    finished (GDS)      +11.0     0.0       +6.8     not kept  0        582.8 x 462.2
`Matcher ECO`_ 73b22cd   rtu_slice  sign-off            +15.4     0.0       +4.5     not run   0        105.8 x 198.7
`Matcher ECO`_ 73b22cd   rtu_top    sign-off            +10.7     0.0       +6.7     not run   0        582.8 x 462.2
`Matcher ECO`_ 44ecefe   rtu_top    sign-off            +10.7     0.0       +6.7     not run   0        582.8 x 462.2
`Accept order`_ 3e39fa5  rtu_top    finished (GDS)      +18.1     0.0       +6.8     not kept  0        582.8 x 462.2
`Accept order`_ 3e39fa5  rtu_slice  sign-off            +15.4     0.0       +4.5     not run   0        105.8 x 198.7
`Accept order`_ 3e39fa5  rtu_top    sign-off            +18.4     0.0       +6.7     not run   0        582.8 x 462.2
=======================  =========  ==================  ========  ========  =======  ========  =======  =============

The X0 row is the fix that followed the first placement and is described in its record.
The rows at 12 descriptors are the first placement after the sizing choice, from a clean checkout through the CI target, with the scan flops swapped in and the chains not yet stitched.
The slice then holds 31,474 cells and the top 97,160, so the unit as placed holds 348,952 cells and 80 SRAMs.
Hold, global routing overflow and DRC are not run until the clock tree and routing stages exist.

The rows marked stitched are the placement at commit 456a34f in the working build: the scan chains stitched after global placement, and the slice's port budgets taken from the bus plan (0.43 of the period for inputs, 0.39 for outputs).
The slice then holds 31,499 placed cells (6.8% SLVT) and the top 96,700 (6.2% SLVT).

The row marked fenced gives the top with each station's registers held by a placement region where the bus plan puts it (``doc/bus_plan.rst``); the bus-plan check then passes, against 21 faults before, for 17 ps of the top's slack.

The CI trial rows come from a clean clone of commit 62b0748 through the flow, early sign-off, equivalence and the project's own checks (24 minutes at six threads on a shared machine), with the slice's output budgets at 0.40 of the period and every station fenced.
The slice holds 31,497 placed cells (6.5% SLVT, 65.1% utilization) and the top 97,481 (8.1% SLVT), 349,457 in the unit.
Early sign-off passed at both levels (SIGNOFF PARTIAL, nothing failed), and both placed netlists were proved equal to the RTL.
The whole CI entry (``.ci/run``) then passed on a clean clone of commit da2b656 in 48 minutes at eight threads, with the same placed figures, the slice's mutation check passing and the top's open as listed.

From the first route on, timing in the table is the flow's own after the named stage: setup at SS and hold at FF, both with propagated clocks, on global-route estimates at global route and on extracted wires once finished.
Overflow is the share of the die that global routing reports above what detailed routing can fill, and the highest demand.
The sign-off rows give the sign-off command's own worst slacks over every mode and corner.
The rows of the first route are described in ``route_first.rst``; the finished rows of commit ``a974015`` are the layouts that were signed off, and a clean clone of that commit through ``.ci/run`` reproduced the slice's global-route and ECO figures exactly.

The whole CI entry (``.ci/run``), now through routing, the routed ECO and the routed checks, passed on a clean clone of commit ``7f37cb0`` in 57 minutes at eight threads on a shared machine. Its final DEFs of both levels are byte for byte those of the signed-off layouts, and both routed netlists were proved equal to the RTL (EQUIVALENT, exit 0).

.. _First placement: placement_first.rst

The rows of the second route are described in ``route_second.rst``: the layouts of commit ``2d155bc``
(SRAM clock drivers sized, the test ports' nets repaired, a dense M8 and M9 mesh at the top) and of
commit ``c692591`` (constraints read again on extracted wires, slew margin on global routes). The
slice's third sign-off row is its whole run on the layout of ``c692591``, which says SIGNOFF PASS. The
top's third sign-off row is its whole run on the layout of ``e3cce86`` (the routed repair's 5 ps setup
target), which says SIGNOFF OPEN with only the mutation bar open.

The ``make signoff`` rows come from a clean clone of commit ``5e67651`` on a fresh machine (``make signoff SIGNOFF_JOBS=14`` after the flow), described in ``make_signoff.rst``.
The slice says SIGNOFF PASS and the top SIGNOFF OPEN with only the mutation bar open, and every figure equals the earlier runs on the layouts of ``c692591`` and ``e3cce86``.
The whole CI entry (``.ci/run``, with an empty ``HOME`` and a bare environment) then passed on a clean clone of commit ``18f5f60`` in 32 minutes at eight threads on the same machine, with both routed netlists proved equal to the RTL (EQUIVALENT).

The top clock row is the top routed again on the slice views and flow of commit ``661527a``: the views'
clock tree path arcs at the slice registers' mean insertion and the slice clock pins on a trunk of their
own (``top_clock.rst``). Flat timing then meets setup at SS (+1.1 ps) and hold at FF (+5.2 ps), and the
boundary spread falls from 65.9 to 35.2 ps at SS.
The SRAM offset row is the slice of commit ``316dce5`` at four threads, whose SRAM clock pins hang on branches of their own, 30 ps ahead of the registers' mean by plan, described in ``sram_offset.rst``.
Global route ended at -9.3 ps on a path without an SRAM, and the finished slice passes ``make sram-offset`` and sign-off's slack, electrical and clocks checks (setup +11.2 ps, hold +4.7 ps).

The reset and budget rows are, in order, the top of ``fd5f0c2`` (reset stages for the slices alone), both levels of ``11d6058`` (a stage for every unit, the clock trunk and the SRAM branches), of ``7873df6`` (first pass of the slice port shares) and of ``20c7aa0`` (second pass), described in ``closure_reset_budgets.rst``.
The last slice grew by one site, past the outline of RTL freeze, which commit ``2cb9802`` fixes.

The two ``make signoff 2cb9802`` rows are the whole runs recorded in ``make_signoff_2cb9802.rst``: the slice passed all but its stale record, and the top failed setup by 0.2 ps at one host input, the port-register skew at the west host registers and the ``levels`` check.

The port clock rows are the top of the named commits in the working build at eight threads, described in ``port_clocks.rst``: the port registers' leaves balanced on the global routes (``02a2f8a``), the slice clock trunk trimmed on extracted wires with the registers across slice pins balanced too (``499bdbc``), the fixes of the review of both steps (``54f3bb8``), and the hold buffers taken out of paths under the setup margin (``b0b5a21``).
Their sign-off rows are ``signoff run signoff/rtu_top.toml --only slack`` (with ``clocks`` on ``02a2f8a``).
The two release rows are the whole runs of ``make signoff`` on a clean clone of ``b0b5a21``, both SIGNOFF PASS (``release_1.0.rst``).
The row of the column configuration stations is the layout of ``77d4314`` at four threads on a side branch, not merged (``cfg_stations.rst``).
The port share rows are the layouts of ``2b5fd3e``, with ``cfg_rdata_valid`` at its planned share, from ``make signoff`` on a clean clone (``port_shares.rst``): the finished rows are the flow's own figures and the sign-off rows the whole runs with ``--record``, both SIGNOFF PASS, and again with ``--release``.
The matcher rows are the layouts of ``ea93212``, where the crossbar's matcher keeps its turn on a waiting partner, from ``make signoff`` on a clean clone (``lone_request.rst``): the slice's layout is that of ``2b5fd3e``, so only the top's finished row is new, and the sign-off rows are the whole runs with ``--record``, both SIGNOFF PASS, and again with ``--release``.
The held channel rows are the top of the matcher that goes first to the channels whose turn is on a slice, in the working build at eight threads (``held_channel.rst``): the layout of ``6bc6e47`` missed setup at paths from the X0 stations into the matcher, and that of ``c70e030`` gives their start registers SLVT twins in the routed ECO stage; a clean clone of ``c70e030`` gave the same final DEFs of both levels byte for byte, and its sign-off rows are the whole runs of ``make signoff`` with ``--record`` there. The slice's layout is that of ``2b5fd3e``.

The matcher ECO rows are the frozen top (the flow of ``2b5fd3e``, rebuilt in the working build of ``73b22cd`` with final DEFs equal to a clean build of ``2b5fd3e``) and the ECO's top on it, in that build at eight threads (``matcher_eco.rst``); the sign-off rows are whole runs with ``--record`` in that build. The slice's layout is that of ``2b5fd3e``. The row of ``44ecefe`` is the ECO's top signed off again on the same layout, with the bench's turn order phases. The sign-off row of ``2b5fd3e`` is the frozen top, run after both.

The accept order rows are the ECO's top with the matcher whose slices accept the least recently accepted channel, on the frozen top of ``2b5fd3e`` in the working build at eight threads (``accept_order.rst``); the sign-off rows are whole runs with ``--record`` in that build, and the slice's layout is that of ``2b5fd3e``.

.. _First route: route_first.rst
.. _Second route: route_second.rst
.. _Mutants: mutants.rst
.. _make signoff: make_signoff.rst
.. _Top clock: top_clock.rst
.. _Sizing: sizing.rst
.. _SRAM offset: sram_offset.rst
.. _Reset and budgets: closure_reset_budgets.rst
.. _Port clocks: port_clocks.rst
.. _Cfg stations: cfg_stations.rst
.. _Release 1.0: release_1.0.rst
.. _Ten descriptors: ten_descriptors.rst
.. _Port shares: port_shares.rst
.. _Release 1.1: release_1.1.rst
.. _Matcher: lone_request.rst
.. _Held channel: held_channel.rst
.. _Matcher ECO: matcher_eco.rst
.. _Accept order: accept_order.rst

The rows marked ten descriptors follow the floorplans and the clock balance at ten descriptors per bucket in the working build, from the first build at 1.3 to 1 to the layout of ``6c9c8e6`` (``runs/ten_descriptors.rst``).
The sign-off row of ``c9c1af4`` is the slice's whole run inside ``make signoff`` on a clean clone, which failed on IR drop (0.78% against 0.7) and on the gate-level bench's power-up reset check at one seed; both are fixed in ``6c9c8e6``.
The top's whole run on that clone then passed every check but ``levels``, which needs the slice's pass.
