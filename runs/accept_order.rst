Accept order
============

The matcher of ``6bc6e47`` could leave a read unsent for good while its channel kept taking another
host's requests. The input: CONTROL at bucket_shift 12 and interleave 6, hosts 5 and 4 reading eight
64-line blocks with block j on channel j, channels 0 and 6 granting two request credits, channels 2 to
5 one, and channels 0 and 2 to 6 holding their entries. Host 5 leaves one read waiting at each of
channels 2 to 5 and seven at channel 6, and host 4 keeps channel 0's queue full. 200 cycles in, host 5
sends one read to channel 0, and from then on channels 0 and 6 free an entry in every fourth cycle for
120 cycles of every 192. With the windows starting 168 cycles into the period, host 5's read was not
sent in 20,000 cycles, while channel 0 carried 3,126 of host 4's requests.

Cause
-----

Channel 0's grant pointer rests on slice 5, which asks for it and is never matched with it. Slice 5's
accept pointer goes to the channels whose grant pointers rest on it (2, 3, 4, 5, 6 and 0) and rests 32
batches on each, 192 cycles in all. At that phase channel 0's credits come only while the pointer rests
on channels 2 to 5, which never grant; from there the accept takes channel 6 before channel 0, and
channel 0's grant goes to slice 4 in the second iteration. While the pointer rests on channels 6 and 0,
neither has a credit. Any fixed rest and order of visits can be met by credits timed in this way, and a
single round-robin pointer cannot serve every channel that grants: whatever rule moves it, credits that
come only while it points elsewhere, together with a grant from the channel it points at, decline one
channel for ever.

Fix
---

A slice now accepts, of the channels that grant to it, the one that it accepted least recently in a
first iteration. Each slice keeps a full order of the eight channels (28 bits, one for each pair), and a
first-iteration accept moves the channel to the end two cycles later, from the held first iteration. A
channel that ranks below another can be declined for it at most twice (in the accept's batch and the
next), and never rises above a channel that is declined, so a slice declines a channel at most 14
times in a row. With the grant pointer's rule unchanged, a turn lasts at most 32 cycles in which the
channel has a free credit and a request at the head of its queue is matched within 255 of them
(interface specification, row "Two requests for one channel"). The accept pointers and their rest
counts are gone.

The test
--------

The latency run's late credit phases drive the input above with the windows' phase P swept from 0 to
188 in steps of 4, a core reset before each value: every P for hosts (5, 4), every second P for (0, 7),
(3, 2) and (5, 0). A phase fails when more than 272 of the other host's reads reach channel 0 between
the read's host port and its arrival there (254 by the bound, 2 in flight and 16 in the slice), or when
channel 0 takes none of them for a period. The crossbar stress bench holds every request to the bound in
cycles with a free credit, and runs the same input at the crossbar alone as well as late and bursty
credit windows.

==========================================  ===============================  ===============================
Run                                         Matcher of ``6bc6e47``           Least recently accepted
==========================================  ===============================  ===============================
Late credit phases, RTL                     fail: P 168 and 172 for (5, 4),  pass: 97 cycles at most, 4 reads
                                            P 168 for each other pair        of the other host ahead
Turn order phases, RTL                      fail: rounds of 35 cycles        pass: reads 4 cycles apart
``make xbar-stress``, fault run             fail: slice 5's request not      pass: 2 batches at most on the
                                            matched after 257 batches, at    same input; adversary 117 at the
                                            phases 156 and 160               head, 861 with 7 ahead
Random channels                             7,074 per 1,000 cycles           7,082
==========================================  ===============================  ===============================

The turn order phases now check the new rule: once channel h+2 frees its entries, slice h's accepts
alternate between channels h+2 and h+1, two reads of each four cycles apart.

Layout
------

The ECO on the frozen top of ``2b5fd3e`` now changes the first iteration and the final match as well as
the pointers, so the patch stage takes the next-state cones of every register of the matching path from
the synthesis of the patched RTL: 528 registers (the held first iteration, the final match and the
credit returns, the grant pointers and 224 new order bits), 3,800 cells with 769 inputs. It removes
2,920 cells of the old cones and retires the 64 accept pointer registers, which leave their scan
chains. Each try was judged after the repair stage, then on the figures that the ECO must not worsen
against the layout of ``73b22cd``:

=======================================================  ==========  ===========================  ==========================
Patch stage                                              Router      Setup / hold after repair    Figures
=======================================================  ==========  ===========================  ==========================
Cones placed with the matcher's cells, as before          0           -244.5 ps                    not run
Same, repaired on estimated wires before the route       0           +11.2 / +6.7 ps              station_SS 443.8 ps,
                                                                                                  read_merge 373.5 ps
Order bits clocked from their slice's retired leaves     0           +13.9 / +6.8 ps              resolved outputs +13.3 ps
in turn
Same, more paths watched                                 0           not kept                     core skew at FF 38.6 ps,
                                                                                                  boundary 26.3 ps at SS
Least loaded leaf of any matcher register, 40 um         476         -60.4 / -23.5 ps             not run
Same within 15 um                                        over 300    stopped                      not run
Least loaded retired leaf within 20 um                   0           +10.6 / +6.8 ps              unit_logic_SS 537.9 ps
                                                                                                  (budget 526.7)
Two new clock leaves for each slice's order bits         0           +18.6 / +6.8 ps              cfg_fanout_SS 325.5 ps
Same, flights of the watched paths held too              0           see below                    see below
=======================================================  ==========  ===========================  ==========================

- The first try's first iteration, from the X0 stations through the new grant and accept cones, missed
  by 244.5 ps once routed. Synthesis had sized the cones without the frozen layout's wires, and the
  routed repair spent its six rounds on slews and hold without a setup round. The patch stage now sizes
  and buffers the cells that it placed on estimated wires before the route, with every other cell and
  every net that reaches none of them held (-0.9 ps before the route).
- The incremental placement kept its own buffering only until it stopped with an internal error; it now
  leaves the netlist to the stage's repair.
- The retired registers of a slice share one to three clock leaves. All 28 order bits of a slice on
  them made one leaf the latest of the top: 316.0 ps at FF against 305.2, core skew 40.0 ps against
  29.4. Leaves farther off left the route with hundreds of violations. Each slice's order bits now hang
  on two new leaf buffers, copies of the retired registers' leaf buffer on its parent net, 14 bits
  each.
- The completion router's hop to X0 6 flew 443.8 ps against 439.2, and the reads of slice 7's
  configuration data into the configuration station 373.5 ps against 373.4. The X0, configuration
  station, completion router and sequencer registers that the stations and slices feed are now watched
  with the slices' inputs, the C0 stations and the reset stages. The flight of the configuration
  station's hop into slice 7 grew by 0.1 ps while its slack did not, since its launching clock moved
  too, so a watched path is now also restored when its flight grows.

Result
------

``make flat-timing``, ``make check-bus-plan-final`` and the read-back of the hand-off's resolved
``rtu_top.func.sdc``, on the layout of ``73b22cd`` rebuilt from ``208de6d`` in a second working build
and on the ECO's layout of ``3e39fa5``, both at eight threads:

==========================================  ==========================  ==========================
Figure                                      ``73b22cd``                 ``3e39fa5``
==========================================  ==========================  ==========================
Port groups over their share, top's side    5, xreq_data 51.4 ps        4, xreq_data 49.0 ps
cfg_rdata, cfg_done, xreq_chan              25.1, 21.6, 13.9 ps         17.1, 19.8, 11.4 ps
cfg_rdata_valid                             2.8 ps                      none
Port groups over their share, slice side    1 (req_data 1.1 ps)         1 (req_data 1.1 ps)
Resolved top outputs, setup at SS           +11.0 ps                    +12.6 ps
Bus plan misses under listed keys           170                         169
``bus_flight_station_SS``                   50, 439.2 ps                50, 423.6 ps
``bus_flight_pins_to_c0_SS``                8, 221.6 ps                 8, 221.6 ps
``bus_flight_c0_to_pins_SS``                3, 182.5 ps                 3, 182.5 ps
``bus_flight_h0_to_pins_SS``                8, 170.3 ps                 8, 170.3 ps
``bus_flight_pins_to_h0_SS``                8, 227.9 ps                 8, 219.1 ps
``bus_flight_cfg_fanout_SS``                10, 325.4 ps                10, 310.0 ps
``bus_flight_read_merge_SS``                9, 373.4 ps                 8, 371.2 ps
``bus_flight_c0_to_router_SS``              8, 450.8 ps                 8, 450.8 ps
``bus_flight_reset_clear_SS``               24, 442.7 ps                24, 442.7 ps
``bus_flight_reset_clear_FF``               4, 24.8 ps                  4, 24.8 ps
``bus_flight_station_FF``                   16, 8.0 ps                  16, 8.0 ps
``bus_flight_unit_logic_FF``                5, 8.5 ps                   5, 8.5 ps
``bus_flight_c0_to_router_FF``              2, 10.6 ps                  2, 10.6 ps
``bus_flight_slice_reset_FF``               6, 8.1 ps                   6, 8.1 ps
``bus_layers``                              8, 69.8% lowest             8, 69.8% lowest
``bus_segment_length``                      1 (two hops)                1 (two hops)
Flat setup at SS, hold at FF                +10.0, +5.1 ps              +10.0, +5.1 ps
Flat core skew at SS, FF                    64.2, 29.4 ps               64.4, 29.7 ps
Boundary spread at SS, FF                   18.9, 18.4 ps               21.1, 19.4 ps
Finishing stage, setup and hold             +11.0, +6.8 ps              +18.1, +6.8 ps
==========================================  ==========================  ==========================

The rebuild of ``208de6d`` gave the figures of ``runs/matcher_eco.rst`` for ``73b22cd`` in every row.
Under ``bus_layers`` the lowest share is the core reset's in both, and four other buses lost up to
1.3 points (read data and done 74.3% against 75.6%). The core skew and the boundary spread grew by up
to 2.2 ps, inside their limits of 120 and 30 ps. The top holds 170,667 placed cells (16.9% SLVT)
against 171,016 (17.0%).

Own checks on the layout of ``3e39fa5``: ``make equiv`` proves the ECO's netlist EQUIVALENT to the
patched RTL; ``make scan-shift`` passes on 36 chains in 15,045 shifts (chain 0 holds the 224 order bits,
14,981 flops); ``make xcheck``, ``make netlist-latency`` (17 cycles, lone request 22, held channel 19,
turn order as the rule, late credit at most 4 reads ahead), ``make check-port-shares``, ``make
check-bumps``, ``make routed-checks``, ``make xbar-stress`` and ``make handoff`` pass, and each fault run
fails as it must.
