Second route
============

This record covers the layouts that followed the first whole sign-off runs (``route_first.rst``): the
fixes for the slice's port-register skew, the top's slew and IR-drop misses and a difference between
the flow's timing and sign-off's, and the whole sign-off runs of both levels on the result. Every
figure names its run and the commit whose flow made the layout.

What the first runs left
------------------------

* The slice's port-register skew: four registers behind ``u_egress.return_chan`` 51 ps late at SS.
* The top's electrical check: 184 pins over their slew limit on the ``test_mode`` and ``scan_en`` nets.
* The top's IR drop: 4.38% on VDD and 3.81% on VSS against 2.3%.
* The top's whole run had not finished; its DRC deck had done 67 of its 593 windows in two hours.

SRAM clock drivers
------------------

The four late registers hung below ``clkbuf_4_6__f_clk``, a BUFx4 of the slice's tree. After the tree
was built, the flow had hung the clock pins of the two range banks on that buffer's net (the planned
SRAM offset, one leaf buffer ahead of the flops), 40 um away. The buffer then drove 60.4 fF with a
171.6 ps slew and took 90.5 ps, against about 40 ps for its peers, and every register below it was late
(flow's own timing of the routed slice of ``a974015``, SS)::

     5   60.4  171.6   90.5  241.4 ^ clkbuf_4_6__f_clk/Y (BUFx4_ASAP7_75t_SL)
    13   14.6   36.6   50.4  291.8 ^ clkbuf_leaf_59_clk/Y (BUFx6f_ASAP7_75t_SL)
                37.6    3.4  295.2 ^ u_egress.return_chan[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The same loading put the range and bitmap banks behind the flops instead of ahead. Each buffer that
drives such a net now takes the strongest clock buffer (six of them in the slice, ``flow/cts.tcl``).
The slice's sign-off then found no port register over its limit (worst 15.8 ps at SS against 34 ps),
and every SRAM clock pin is ahead of the registers' mean (``make sram-offset``, build of ``c692591``):

=====================  ==========================
SRAM                   ahead of the mean at SS
=====================  ==========================
bucket banks 0 to 5    75.3, 96.1, 37.8, 75.6, 93.7, 108.9 ps
range low and high     23.1, 27.7 ps
bitmap low and high    28.8, 30.9 ps
=====================  ==========================

The offset is still not even; that stays in ``signoff/pending``.

The test ports' nets
--------------------

The repair leaves nets under case analysis alone, and both modes hold ``scan_en`` and ``test_mode``
by case analysis. Their ports had no buffer and their nets all their loads: ``test_mode`` reached the
slices at 316 ps against the slices' 253 ps, and the ``scan_en`` leaves at 336 ps against 320 ps. The
flow now lifts the case analysis around each electrical repair and buffers those ports too
(``repair_design_switching`` in ``flow/setup.tcl``). On the layout of ``2d155bc`` the top's electrical
check passed with no pin over; the slice's then failed by 2.4 ps at five cells that the repair
had put into its ``scan_en`` tree (322.4 ps against 320 ps once routed). The repair on global routes
now keeps 5% of each slew limit in hand, and both levels pass.

The top's M8 and M9 grid
------------------------

The top's IR figures come from feed points under a 16 um pad every 50 um per rail
(``signoff/rtu_top.bumps.toml``). The slices draw about 2.6 W/mm2 (60.6 mW on 117.72 x 198.72 um), and
the worst drop sat at the slices' pins, not in the top's own cells, which stayed under 13 mV. With M8
and M9 straps of 1.6 um a pair every 21.6 um, the mesh spreads the current from each pad as a sheet of
about 5.4 ohm a square (0.4 ohm a square, times 21.6 / 1.6). A static analysis of the grid stage alone,
with each slice drawing its 60.6 mW and the same feed points, gave:

==========================================  ==============
M8 and M9 straps                            VDD drop
==========================================  ==============
1.6 um, a pair every 21.6 um (first route)  3.29% (23.0 mV)
2.0 um, a pair every 7.2 um                 0.85% (6.0 mV)
==========================================  ==============

2 um is the widest strap that the kit's deck allows on M8 and M9 (its rule M8.W.5); 1.6 um of space
keeps them clear of M8.S.8. The vias between M8 and M9 stand 0.456 um apart, so that each crossing
holds 16 cuts, not 300. The analysis was a trial outside the flow, on the flow's own grid stage; the
sign-off figure is the top's run below.

The flow's timing against sign-off's
------------------------------------

With the fixes above, the slice's sign-off run on the layout of ``2d155bc`` missed setup by 0.4 ps on
``slice_id[2]`` into ``u_cfg.state[1]``, where the flow's own timing of the same finished slice read
+8.8 ps. The whole difference was the reference of the port budgets: the constraints take the mean
clock arrival of the registers when they are read (``at_mean_arrival``), and the flow read them before
any wire was extracted. Its reference register was 11 ps earlier than sign-off's, so every input-port
path had 11 ps more in the flow. The routed ECO stage and the finishing stage now read the constraints
again on extracted wires. On the layout of ``c692591`` the flow's finished slice reads +5.3 ps of setup
and sign-off's +13.4 ps; the top reads +0.7 ps in the flow. The slice's routed repair also aims for
5 ps of setup slack (``routed_setup_margin``).

The top's eight unconstrained endpoints
---------------------------------------

The finishing stage counts eight unconstrained endpoints at the top, the ``rst_n`` pins of the slices.
Timing the pin of slice 0 by edge (routed top of ``a974015``, SS) shows why: the rising edge, the
reset's release, is checked against the slice's clock by the view's check at ``rst_n`` and meets the
top's reset bound with 742.5 ps to spare; the falling edge, the asynchronous assertion, has no check
in the view, so the pin counts as unconstrained for that edge. That is as designed; the row stays in
``signoff/pending`` because the flow's gate counts endpoints and not edges.

Runs
----

All at 680 ps, both modes (``func``, ``shift``), on this machine's 15 cores.

========================  =========  ===========================================================
Layout (flow of commit)   Level      Result
========================  =========  ===========================================================
``a974015`` (first)       rtu_slice  whole run at ``dd42b4e``, 21 min at 14 jobs: SIGNOFF FAIL;
                                     the only failure is the record check, on a pending row
                                     that the run made stale; port skew open as listed;
                                     figures recorded
``2d155bc``               rtu_slice  whole run, 19 min: SIGNOFF FAIL, 25 passed; slack -0.4 ps
                                     (slice_id[2]), slew 322.4 ps on five pins of the scan_en
                                     tree; figures recorded
``2d155bc``               rtu_top    electrical alone: passes (no pin over)
``c692591``               rtu_slice  whole run, 24 min at 12 jobs: SIGNOFF PASS, 27 passed
``c692591``               rtu_top    whole run at 14 jobs, killed after 67 min by the kernel's
                                     out-of-memory killer (see below)
``e3cce86``               rtu_top    slack alone: passes (setup +2.2 ps, hold +8.1 ps)
``e3cce86``               rtu_top    whole run at 14 jobs, alone, 134 min: SIGNOFF OPEN, 28
                                     passed, mutants open as listed
========================  =========  ===========================================================

The slice's whole run on the layout of ``c692591`` (``signoff run signoff/rtu_slice.toml -j 12
--record``, at commit ``c692591``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed     (setup +13.4 ps at SS, hold +4.7 ps at FF)
    PASS  clocks       10 of 10 items passed     (port skew 15.8 ps at SS, limit 34)
    PASS  ir           2 of 2 items passed       (drop/VSS: 0.491 % (at most 0.7), 3.44 mV)
    PASS  power        3 of 3 items passed       (60.57 mW on the workload at TT)
    PASS  drc          3 of 3 items passed       (48 of 240 windows, no marker beyond the stock rules)
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rtu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Lock, placement, grid, size, macros, structure, design, crossings, equivalence, parasitics, corners,
coverage, the RTL check, routing, exceptions, constrained, sdc, bench and gatesim passed as well.

The flow of ``c692591`` takes about 19 minutes for both levels from synthesis to GDS at eight threads,
and a second build from the same commit gave byte for byte the same DEF, netlist and Liberty views at
both levels (the GDS differs only in its time stamps).

The top's whole run on the layout of ``c692591``
------------------------------------------------

``signoff run signoff/rtu_top.toml -j 14 --record`` on the layout of ``c692591`` (configuration of
``d670d92``) reported these checks before the kernel's out-of-memory killer ended it after 67 minutes::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        47 of 48 items passed
        fail setup/func/SS: -0.003521 ns (at least 0), u_slice_7/cfg_rdata[21] to u_cfg_station.rev_data_out[21]$_DFF_P_/D; 3 of 92137 endpoints miss, by 0.005542 ns in all
    PASS  lvs          7 of 7 items passed
    OPEN  mutants      1 of 2 items passed       (25 of 30, listed)
    PASS  power        4 of 4 items passed       (each slice counts with the 60.57 mW of its own run)
    PASS  ir           2 of 2 items passed       (VDD 1.88 %, 13.2 mV; VSS 1.77 %, 12.4 mV; limit 2.3 %)

Lock, size, structure, design, bench, placement, coverage, crossings, equivalence, the RTL check, grid,
macros, parasitics, gate simulation and corners passed as well. The sign-off process held 13 GB; beside
it ran a slack check of the next top (two timing sessions of 3 GB each), a flow run and a CI trial, and
with the deck's 14 windows and the run's own two constraint audits (3.6 GB each) the machine's 47 GB
ran out. The DRC deck had done 181 of its 593 windows, and the clock, constraint and exception checks,
routing, levels and record had not reported. No marker of the 181 windows was read, since the check
counts them only at its end.

The IR drop passes with the denser mesh: 1.88% against 4.38% on the first route's grid, with the top's
own cells drawing their share besides the slices' 8 x 60.57 mW.

The top's whole run on the layout of ``e3cce86``
------------------------------------------------

The whole run of the top of ``e3cce86`` was then started alone on the machine (``signoff run
signoff/rtu_top.toml -j 14 --record``, at commit ``e3cce86``, 134 minutes)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed     (setup +2.2 ps at SS, hold +8.1 ps at FF)
    OPEN  mutants      1 of 2 items passed       (25 of 30, listed)
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed       (525.55 mW)
    PASS  ir           2 of 2 items passed       (VDD 1.88 %, VSS 1.77 %)
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed       (593 of the die's 2961 windows)
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Lock, size, structure, design, bench, placement, coverage, crossings, equivalence, the RTL check, grid,
macros, gate simulation, parasitics, corners, exceptions, constrained, sdc and goals passed as well. Its
figures are in ``runs/signoff.csv``. The only open item is the mutation bar of the top (25 of 30 caught,
26 needed), which ``signoff/pending`` lists.

DRC time at the top
-------------------

The top's deck runs in 593 windows of 10 um. One window alone took 1 min 18 s to 1 min 44 s on an idle
core (465 MB); in the first top run, which shared the machine with three other jobs and the flow, the
windows took 3 to 16 minutes each. In the run of ``c692591`` the deck did 181 windows in its first 50
minutes and then waited, while the run's two constraint audits (about 80 minutes each, one thread)
went on. In the run of ``e3cce86``, alone on the machine, the deck ran from about 75 to 130 minutes.

The top's routed setup target
-----------------------------

The top's whole run on the layout of ``c692591`` missed setup by 3.5 ps at SS on three paths from slice
7's ``cfg_rdata`` to the register station, a chain of six repair buffers across the die, where the
flow's own timing read +0.7 ps. The flow of ``e3cce86`` aims the top's routed repair at 5 ps of setup
slack, as the slice's already did. Its finished top reads +6.0 ps of setup and +8.0 ps of hold in the
flow, and sign-off's slack check of that layout alone (``signoff run signoff/rtu_top.toml --only
slack``) passes in both modes at every corner::

    PASS  slack        48 of 48 items passed
    figures: period_ns=0.68 setup_slack_ns=0.002184 hold_slack_ns=0.008094

The slice's layout is the same in both commits. The whole run of the top of ``e3cce86`` is the next work.

Own checks
----------

All on the build of ``e3cce86`` (the slice of ``c692591``, the top with the 5 ps setup target).

=========================================  ==============================================
Check                                      Result
=========================================  ==============================================
Routed checks (``make routed-checks``)     no router violation, wiring fault, unrouted net
                                           or unsupplied pin; slice +5.3 / +5.2 ps, top
                                           +6.0 / +8.0 ps; the top's 8 unconstrained
                                           endpoints listed
Flat timing, SS (``make flat-timing``)     setup -80.1 ps (TNS -270.5 ps), core skew
                                           108.9 ps (limit 120)
Flat timing, FF                            hold +5.2 ps, core skew 65.4 ps
Routed floorplan targets                   pass: slice 63.4%, SLVT 11.3% and 16.2%,
                                           channels 8.86 um, aspect 1.350
Bus plan on the routed top                 pass, longest segment 387.5 um
Four-state, idle and lookup                pass on the RTL and the routed netlists
Four-state, register read                  fails: cfg_ack unknown (unreset tag), listed
Latency on the routed netlists             17 cycles (bound 20)
Scan shift, routed netlists                40 chains pass
Equivalence (``make equiv``)               EQUIVALENT at both levels
Bump feed points (``make check-bumps``)    the committed file matches the final DEF
SRAM clock offset (``make sram-offset``)   23 to 109 ps ahead of the registers' mean
=========================================  ==============================================

Each check with a broken input failed on it in the same run (a slice moved 150 ps late fails the skew
at 218.7 ps; an opened chain link, a router violation and an unmatched constraint, an open input in the
four-state run, and a moved feed point fail).

The flat setup miss is the core reset. The top bounds ``rst_n`` to one period with the clock latency
ignored, and the slice's timing view carries a setup check at its ``rst_n`` pin that counts the slice's
own clock insertion (about 153 ps of negative setup at SS). So the top's own timing gives the reset 833
ps to reach the pin of slice 7, in the north-east corner, while flat timing gives it 704 ps to reach the
slice's synchronizer, and it takes 753 ps (698 ps to slice 3). Flat hold, which missed by 9.2 ps on the
first route, now passes. The top's side of most slice ports still uses more than the bus plan's share
(up to 152 ps on ``cfg_wdata`` at SS), with positive flat slack at every such pin.
