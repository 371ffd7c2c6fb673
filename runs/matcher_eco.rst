Matcher ECO
===========

The matcher of ``6bc6e47`` was first laid out by placing the whole top again (layouts of ``c70e030``).
The top then missed more of the listed figures than the layouts of ``2b5fd3e`` that it replaced:
fourteen slice port groups over their share on the top's side against six, 175 bus plan misses
against 171, and the hand-off's resolved outputs at +4.6 ps against +10.1. Every change of the top's
netlist places the whole top again, and these figures move by tens of picoseconds between such
layouts, so the change is now made as an ECO on the routed top of ``2b5fd3e``.

This record covers the ECO of ``73b22cd``, whose patch gave the slices accept pointers that rest at
most 32 cycles on a channel. The ECO of ``3e39fa5`` replaces them with a least recently accepted
order and changes the matching path as well (``runs/accept_order.rst``).

Structure
---------

``rtl/``, ``tb/`` and the flow are those of ``2b5fd3e`` again, and a build of ``73b22cd`` gives
final DEFs of both levels equal to those of a clean build of ``2b5fd3e`` byte for byte. The matcher
and its tests stand as patches in ``eco/matcher``, which make applies to a copy. The ECO's stages
(``make route-top-eco``) run on the frozen top's finished database:

- the next-state cones of the 168 changed registers (64 accept and 64 grant pointer bits, 40 new
  rest count bits) come from the synthesis of the patched RTL, 1,983 cells with 425 inputs;
- the old cones go (226 cells), the new ones are copied in, and the rest counts join their slices'
  scan chains (chains 0 to 2 grow from 14,834 flops to 14,861, 14,821 and 14,820);
- the new logic is placed again together with the matcher's own combinational cells in its region,
  5,133 cells, by timing and routability, with every other cell and every register locked, then
  routed; the legalization moved seven registers of the region (six of the matcher's and one queue
  register) by one or two sites, 0.054 to 0.108 um, which the commit message of ``73b22cd`` does not
  say;
- the late paths' gates take SLVT, the routed repair follows, and the watched paths (slice inputs,
  C0 forward registers and reset stages) are held to their slack in the frozen layout.

Placement of the patch
----------------------

The matcher sits at the east end of the spine, which is bounded by slices 3 and 7 and carries the
buses lengthwise, so its horizontal tracks were already full. Each try was judged after the patch's
route:

==========================================================  ==========================  ==============
Placement of the new logic                                  Router violations left       Setup at SS
==========================================================  ==========================  ==============
Beside the matcher, by the router's own placement             769 (15 minutes)            not timed
Spread into 5 um bins under 70% fill                         1,732                       not timed
Matcher's combinational cells placed again, routability       0                           -48.7 ps 
Same, repaired on estimated wires before routing             over 5,000 (first passes)   -265.2 ps
Second stage only (first stage's cones kept)                  282                         -69.9 ps
Timing-driven placement alone                                 over 3,500 when stopped     not timed
Timing- and routability-driven (kept)                         0                           -24.7 ps
==========================================================  ==========================  ==============

The setup figures are those after the SLVT swap of the late paths; before it, the third row read
-106.3 ps, on 14-gate cones from the queue counts through the facing choice and the round robin into
a pointer, where the frozen design's old pointer update was a single rotation. Repair on estimated wires read the moved matcher at -422.6 ps and
resized 3,447 cells. Placement by routability alone spread the first stage's cells, and its paths
from the X0 stations to ``accept_held`` lost 51 ps against the frozen layout. The kept placement's
routed repair ended at +11.1 ps of setup and +6.8 ps of hold in four rounds.

Paths that the patch slowed
---------------------------

The first finished ECO was measured against the frozen layout with the same scripts. The flight of
``cfg_wdata`` into slice 7 was unchanged, but its launch was 1.3 ps later, and so was every register
clocked from the east half of the tree: the net of ``clkbuf_4_1_0_clk`` carried 1.6 fF more beside
the patch's new wires. The inputs of the slices lost 1.3 ps at their budget point (``cfg_wdata``
missed by 4.0 ps against 2.8, and ``ctl_interleave`` newly by 0.8), and the crossbar's hop to C0 0
flew 463.4 ps against 459.7::

    < FLIGHT channel_links station crossbar  C0 0 fwd  SS  459.7 (budget 198.2)
    > FLIGHT channel_links station crossbar  C0 0 fwd  SS  463.4 (budget 198.2)

The repair stage now reads the frozen layout's slack at the watched pins (``eco/matcher/watched.tcl``,
written by the reference stage) and gives every gate on a watched path that lost slack, and has
under 120 ps, its SLVT twin: 161 paths, 389 gates. Paths into the slices whose gates were SLVT
already, such as ``ctl_interleave`` into slice 3 (8 ps slower), get the next drive of their slowest
buffer in up to three rounds (40 and 22 buffers). The rounds' new wires moved the reset tree's
branch to the C0 stations by 0.6 ps (``reset_clear_SS`` 449.1 ps against 448.5), so the reset
stages' pins are watched too.

Result
------

``make flat-timing``, ``make check-bus-plan-final`` and the read-back of the hand-off's resolved
``rtu_top.func.sdc``, on the frozen layout and on the ECO's (working build of ``73b22cd``):

========================================  ==========================  ==========================
Figure                                    Frozen (``2b5fd3e``)        ECO (``73b22cd``)
========================================  ==========================  ==========================
Port groups over their share, top's side  6, xreq_data 52.6 ps        5, xreq_data 51.4 ps
cfg_rdata, cfg_done, xreq_chan            26.8, 22.8, 15.1 ps         25.1, 21.6, 13.9 ps
cfg_rdata_valid, cfg_wdata                4.0, 2.8 ps                 2.8 ps, none
Port groups over their share, slice side  1 (req_data 1.1 ps)         1 (req_data 1.1 ps)
Resolved top outputs, setup at SS         +10.1 ps                    +11.0 ps
Bus plan misses under listed keys         169 and 2 unlisted          168 and 2 listed again
``bus_flight_station_SS``                 50, 459.7 ps                50, 439.2 ps
``bus_flight_pins_to_c0_SS``              221.6 ps                    221.6 ps
``bus_flight_c0_to_pins_SS``              3, 182.5 ps                 3, 182.5 ps
``bus_flight_h0_to_pins_SS``              170.3 ps                    170.3 ps
``bus_flight_pins_to_h0_SS``              231.2 ps                    227.9 ps
``bus_flight_cfg_fanout_SS``              11, 338.6 ps                10, 325.4 ps
``bus_flight_read_merge_SS``              9, 373.9 ps                 9, 373.4 ps
``bus_flight_reset_clear_SS``             448.5 ps                    442.7 ps
``bus_flight_reset_clear_FF``             24.4 ps                     24.8 ps
``bus_flight_station_FF``                 16, 8.0 ps                  16, 8.0 ps
``bus_flight_unit_logic_FF``              5, 8.5 ps                   5, 8.5 ps
``bus_flight_c0_to_router_FF``            2, 10.6 ps                  2, 10.6 ps
``bus_flight_slice_reset_FF``             6, 8.1 ps                   6, 8.1 ps
``bus_layers``                            69.8% lowest                69.8% lowest
Flat setup at SS, hold at FF              +10.0, +5.1 ps              +10.0, +5.1 ps
Flat core skew at SS, FF                  61.2, 28.3 ps               64.2, 29.4 ps
========================================  ==========================  ==========================

The bus check of today counts 169 misses under the listed keys on the frozen layout, and two more
under ``bus_flight_c0_to_router_FF``, whose row was taken out of ``signoff/pending`` with the layouts
of ``c70e030``; that gives the 171 recorded for the layouts of ``2b5fd3e``. The flights from the X0 stations into the
matcher (``unit_logic`` at SS) are longer, 482.0 to 518.2 ps against 429.0 to 500.2, and stay under
their budget of 526.7 ps.

Not checked or not met
----------------------

- The ECO moves the matcher's cells and gives SLVT and larger drives to gates of other paths, so its
  ``[frozen]`` table keeps ports, pin shapes, pin order and outline, not placement or the netlist.
- A watched path is only held in the flow's own timing of the top; flat timing and the bus check
  were read afterwards, as above.
- One mutant of the new pointer logic survives, and it changes no state that the design can reach
  (``runs/mutants.rst``); the other now has a test (below).

Sign-off
--------

The whole sign-off ran with ``--record`` in the working build of ``73b22cd``: the slice with 12
jobs, then the ECO's top (``signoff/rtu_top_eco.toml``) with 12 jobs beside a CI run on a clean
clone. The slice said SIGNOFF PASS with 28 checks (setup +15.4 ps, hold +4.5 ps). The top's run
passed 29 checks, its ``frozen`` table among them, and failed one::

    ERROR routing      5 of 6 items passed, 2393 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 190 STEP 2428 ;;
    SIGNOFF FAIL rtu_top_eco (not signed off): 29 passed; failed: routing; ...

One tile of the routing check was killed while the CI run took the rest of the machine's memory; its
other figures were setup +10.7 ps, hold +6.7 ps and 479.1 mW. The top's whole run was then made
again alone with 10 jobs:

::

    PASS  routing      6 of 6 items passed, 4733 s
    PASS  frozen       4 of 4 items passed, 506 s
    setup/func/SS | 0.010728 ns (at least 0), u_slice_7/cfg_rdata[2] to u_cfg_station.rev_data_out[2]$_DFF_P_/D
    hold/func/FF | 0.006689 ns (at least 0), gen_host[4].u_h0.fwd_data_out[40]$_DFF_P_/QN to ...
    drop/VDD | 1.6576 % (at most 2.3), 11.6 mV at u_slice_7 (398.52, 361.416)
    SIGNOFF PASS rtu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: 479.1 mW, IR drop 1.66% on VDD and 1.56% on VSS, coverage 99.2% of lines and 98.1% of
branches, mutants 26 of 30 and 18 of 20 (the same survivors as on the layouts of ``c70e030``), port registers within
8.5 ps of their mean at SS. The frozen top's whole sign-off followed later (below).

Turn order phases and the second sign-off of the ECO's top
----------------------------------------------------------

The draw above left two survivors in the new pointer logic. The bench's latency run now ends with
turn order phases, one for each host h: slice h keeps one request queued for channel h, which holds
its entries, and seven reads for channel h+2, filled by host h+2 and held, while host h streams to
channel h+1. Once channel h+2 frees its entries, the rule of the interface specification's row "Two
requests for one channel" gives rounds of 35 to 36 cycles with two reads each: the full rest of 32
cycles on channel h, a match on channel h+1, two on channel h+2. The phases fail on any other round.

- On the patched RTL and on the routed netlists of ``73b22cd`` (``make netlist-latency``) every host's
  reads leave 6, 7, 41, 42, 76, 77 and 112 cycles after the release: rounds of 35 cycles.
- Control mutant 96 (line 260, the rest count of slice 2 restarting at 1 instead of 0) fails them:
  the bench built from the mutated netlist that sign-off writes, run with that mutant, gave host 2
  rounds of 19 and 20 cycles. Sign-off's draw now catches it in the latency run.
- Mutant 28 (line 49) still survives. It inverts the wrapped pick of channel 7 in an accept pointer's
  update, which a one-channel pointer never reaches; ``runs/mutants.rst`` gives the reasoning.

The whole sign-off of the ECO's top was run again with ``--record`` and 10 jobs, alone, on the same
layout with the bench of ``44ecefe``::

    PASS  mutants      2 of 2 items passed, 3082 s
    PASS  routing      6 of 6 items passed, 4747 s
    PASS  drc          3 of 3 items passed, 5615 s
    SIGNOFF PASS rtu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Mutants 26 of 30 and 19 of 20; every other figure is that of the first run (setup +10.7 ps, hold
+6.7 ps, 479.1 mW, IR drop 1.66% and 1.56%, coverage 99.2% and 98.1%).

CI
--

CI's own run of ``3ec356e`` stopped after 31 minutes in the frozen top's detailed route. The
machine's disk then had 1.7 GB free, and a clean build of both levels and the ECO holds about 8 GB;
``.ci/run`` now fails at once, with the figure, when less than 12 GB is free where it builds (seen to
fail with the bound set above the disk's size). With space freed, ``.ci/run`` passed on a clean clone
of ``3ec356e`` with CI's environment and an empty home folder in 55 minutes, and its final DEFs of the
slice, the frozen top and the ECO's top equal those of the working build byte for byte. A clean clone
of ``5c1f1f9`` (the turn order phases, the disk check) passed it the same way in 48 minutes, with the
same final DEFs; its three bench, coverage and mutation runs passed.

The frozen top
--------------

The whole sign-off of the frozen top (``signoff/rtu_top.toml``: the layout of ``2b5fd3e`` with its
RTL and bench), alone with 10 jobs and ``--record`` in the same working build::

    PASS  mutants      2 of 2 items passed, 3076 s
    PASS  drc          3 of 3 items passed, 4906 s
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +9.0 ps at SS, hold +6.7 ps at FF, 478.7 mW, IR drop 1.66% and 1.56%, port registers within
10.0 ps of their mean at SS, coverage 99.2% of lines and 98.0% of branches, mutants 27 of 30 and 19
of 20, random channels 6,985 per 1,000 cycles (the matcher of ``2b5fd3e``).

