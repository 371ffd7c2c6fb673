First route
===========

This record covers the first runs of both levels through the clock tree, routing, the routed ECO stage
and GDS, and the first whole sign-off runs. Every figure names its run.

Slice routing at 63% and at 56%
-------------------------------

The slice was first routed with the floorplan at 63% cell utilization (the outline of the placement
runs, 112.05 x 198.72 um). After the clock tree and hold repair the middle column between the bucket
banks holds every standard cell of the slice, and global routing reported 20% of the die above what
detailed routing can fill, up to 130% near the inner edges of the bucket banks, where the SRAM pins are.
Detailed routing then stalled::

    [INFO DRT-0199]   Number of violations = 6633.
    [INFO DRT-0199]   Number of violations = 4143.
    [INFO DRT-0199]   Number of violations = 4601.
    [INFO DRT-0199]   Number of violations = 5073.

It was stopped after 30 minutes. The same flow with the floorplan at 56% (117.72 x 198.72 um, 5.7 um wider)
routed in one minute with no violation. The clock tree, port buffers, hold buffers and repair bring the
routed slice to 63.2% standard-cell utilization (cells over the core less the macros), which is the 63%
that the specification sets at RTL freeze.

=================  ================  ==============  ==================  ===================
Floorplan          Slice (um)        GRT overflow    Detailed route      Routed utilization
=================  ================  ==============  ==================  ===================
0.63               112.05 x 198.72   20% at 130%     5,073 left          not reached
0.56               117.72 x 198.72   23% at 145%     0 in 1 minute       63.2%
=================  ================  ==============  ==================  ===================

A first try with port buffers at 63% put 411 buffers at the north edge between the range and bitmap
banks, where the slice's ports are, and global routing failed outright there (up to 439%). The buffers
stay, since sign-off asks for a buffer at every port, and the wider slice has room for them.

SRAM clocks on gated leaves
---------------------------

The planned SRAM clock offset is built by taking each SRAM clock pin off the tree while it is built and
hanging it on the net that feeds the nearest leaf buffer, one buffer ahead of the flops. The first
version took the nearest leaf of any tree, and seven of the ten SRAMs landed behind clock gates. The
sign-off RTL check found it::

    fail macros: 7 of 1890 macro inputs differ from the RTL: u_range_bank.u_range_low.u_ram/clk, ...

and the latency bench on the routed netlists failed at cycle 4043. The flow now takes only leaves that
the clock reaches through buffers alone. What the offset saves on its own has not been measured: the tree
without it took 4,105 hold buffers at 63%, and the tree with it on ungated leaves 3,639 at 56%, which
are different floorplans.

Reset in shift mode
-------------------

The first whole sign-off run of the slice timed ``rst_n`` in shift mode as a held input, and removal at
the reset synchronizer failed by 29 ps at SS. The reset is asynchronous in every mode, so the shift
constraints now bound it as the functional ones do (one period, no removal check).

Top and its east region
-----------------------

The first top route used the wider slice with the outline unchanged, so the 1.3 aspect left the east
region 99 um wide instead of 122 um. It routed with no violation but ended at -41.1 ps (TNS -2,955 ps)
and -14.7 ps of hold on the flow's own extraction. Placed again on the slice's final views it came out
far worse::

    placed   wns_ps -438.1
    Startpoint: u_xbar.gen_slice[7].gen_chan[7].gen_entry[6].stored[24]$_DFF_P_
    Endpoint: u_xbar.chan_data[591]$_DFF_P_

Legalization moved cells up to 137 um, and global routing stood at -269.3 ps. The crossbar's queues
(about 39,000 flops) need the east region's area. The floorplan now keeps the east region at 122 um at
least and widens the die for it, to 623.81 x 462.24 um (1.35 wide to 1 tall, within the 0.05 that the
floorplan check allows). The top then placed at +29.3 ps, reached +15.4 ps after the clock tree and
-23.8 ps at global route, routed with no violation, and ended at -4.7 ps (TNS -16.4 ps) with +5.5 ps of
hold after the routed ECO stage.

=====================  =============  =============
Figure                 East 99 um     East 122 um
=====================  =============  =============
Placed WNS (ps)        -438.1         +29.3
After the tree (ps)    -140.7         +15.4
Global route (ps)      -269.3         -23.8
Finished, setup (ps)   not reached    -4.7
Finished, hold (ps)    not reached    +5.5
Router violations      not reached    0
=====================  =============  =============

Two things grow the top far beyond its synthesized 80,206 cells. Hold repair after the tree adds about
24,000 buffers. The worst endpoints before repair were station hops and scan links between crossbar
queue entries, where the clock paths of far-apart registers share little of the tree and the 5% derates
on about 450 ps of insertion open the hold window; the split has not been counted. Global-route repair adds about 16,000 buffers on nets
into or over the slices, which the router asks for sharper edges. The routed top holds 162,269 cells
(taps and fill aside) and each slice 37,660, so the unit holds 463,549.

The routed ECO stage evens out the top's tree on extracted wires first. On the top it changed about
3,600 clock cells a round and kept the second round (skew 187.6 to 179.7 ps by its own measure, which
counts the slices' clock pins). A trial of the same step on the slice, outside the committed flow, was
undone by the tool, so the slice's flow leaves it out.

Sign-off runs
-------------

The slice's whole run (``signoff run signoff/rtu_slice.toml``, commit ``b154665``, 46 minutes at six
jobs) ended::

    FAIL  clocks       8 of 10 items passed
        fail port_skew/func/SS/clk: 0.051349 ns (at most 0.034), u_egress.return_chan[0]$_DFF_P_/CLK at 0.2753, mean 0.224; 4 of 458 port registers over
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed       (drop/VDD: 0.60229 % (at most 0.7))
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed       (26 of 30 caught, 19 of 20)
    ERROR record       0 of 1 items passed       (runs/signoff.csv has no row for rtu_slice)
    SIGNOFF FAIL rtu_slice (not signed off): 26 passed; failed: clocks, record

Its worst slacks are +14.9 ps of setup at SS and +4.4 ps of hold at FF, and the workload draws 60.6 mW
at TT, of which the SRAMs' estimate is 53.8 mW. The four late port registers sit behind the egress
output gate; a routed repair of the slice's tree, tried outside the flow, was undone by the tool.

The top's whole run (``signoff run signoff/rtu_top.toml -j 3 --record``, layout of ``a974015``,
configuration of ``1e966d7``) reported these checks before the session ended::

    PASS  slack        48 of 48 items passed     (setup +6.4 ps at SS, hold +1.8 ps at FF)
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 184 pins over; worst u_slice_3/test_mode 0.3159 ns (at most 0.2532), ...
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 4.3801 % (at most 2.3), 30.7 mV at u_slice_5 (187.596, 361.416)
        fail drop/VSS: 3.8071 % (at most 2.3), 26.6 mV at u_slice_2 (314.202, 100.44)
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      6 of 6 items passed

Lock, size, design, structure, crossings, equivalence, placement, grid, the RTL check, macros, bench,
coverage, parasitics, corners and power passed as well. The router's check first found 13 markers in
one tile, checked that tile again in finer tiles, and passed. The DRC deck runs in 593 windows and had
done 67 in about two hours; it had not reported, nor had clocks, sdc, constrained, exceptions, mutants,
levels or record, when the session's results were landed. They are open.

The slew misses are on nets of ports under case analysis, which the repair leaves with all their loads:
``test_mode`` into the slices and the ``scan_en`` tree. The drop comes from about 2 W/mm2 under a grid
whose M7 to M9 straps were drawn for less. Both need a new top layout.

Own checks on the routed build
------------------------------

All on the routed build of ``a974015`` (top) and ``b154665`` (slice), which are the signed-off layouts.

=========================================  ==========================================  ===========================
Check                                      Result                                      On a broken input
=========================================  ==========================================  ===========================
Flat timing, SS (``make flat-timing``)     setup -30.2 ps, core skew 100.9 ps          slice 3 150 ps late: skew
                                                                                       238.7 ps, fails
Flat timing, FF                            hold -9.2 ps, core skew 58.8 ps             not run
Slice port budgets (flat)                  flat slack positive at every pin but        see left
                                           rst_n; the top's side overruns most shares
Routed floorplan targets                   pass (63.2%, SLVT 15.2% and 17.5%,          rotated slice fails (CI)
                                           channels 8.86 um, aspect 1.350)
Bus plan on the routed top                 pass, longest segment 388.1 um              moved station fails (CI)
Four-state, idle and lookup                pass on the RTL and the routed netlists     open completion valid
                                                                                       named, fails
Four-state, register read                  fails: cfg_ack unknown (unreset tag)        listed miss
Latency on the routed netlists             17 cycles                                   gated SRAM clocks of the
                                                                                       first route: no figure
Scan shift, routed netlists                40 chains pass                              opened link fails
Routed checks                              slice clean, top 8 unconstrained and        one violation and one
                                           -4.7 ps (both listed)                       unmatched constraint fail
=========================================  ==========================================  ===========================

The flat setup misses are the core reset's way into slice 7 (-30.2 ps at its rst_n pin and -1.6 ps at
its synchronizer's recovery check) and the top's output ports (down to -23.7 ps at chan_req_data[319]),
whose budgets count, in the flat run, from the mean clock arrival over the registers of both levels
rather than of the top alone. Every slice pin but rst_n has positive flat slack. The top's sign-off,
which times the slices by their views, sees neither: the views carry no check at rst_n that the top's
reset bound reaches (the eight unconstrained endpoints in signoff/pending).
