Lone request at a busy channel
==============================

A single request could wait without bound at a channel that two other hosts keep busy (design
review row M1). In the crossbar, a queue that holds one request is not eligible in the cycle after
it asked, and a channel with requests in both batches before it needs three credits, so such a
queue competes only in some cycles. Each grant to the slice that asked alone in the cycles between
moved the channel's grant pointer past the waiting slice. With hosts 1 and 2 sending to channel 0
in slots 3n and 3n+1 and the channel's credits coming back at the wrong phase, host 0's read never
left while the others kept sending.

Fix
---

Commit ``a3a7308`` changes the pointer update of ``rtu_xbar``. A channel's grant pointer stays on
its slice while that slice's queue for the channel holds a request and has not been served by a
first-iteration match, and then moves to the next slice with a request queued. A slice's accept
pointer does the same over the channels. The pointers are still updated from the held first
iteration, off the matching path, and the requests of one host to one channel still leave from one
queue, in order.

Test
----

The bench's latency run ends with three lone request phases (commits ``797cfc5`` and
``ea93212``). Hosts 1 and 2 send to channel 0 in slots 3n and 3n+1, channel 0 keeps the eight
credits of reset and returns each in the sixth cycle after its request, and host 0 sends one read
after 300 cycles, once in each slot. A phase fails if the read has not reached channel 0 within 40
cycles of the host port. The latency figure is taken before the phases.

The phases first stood as a run of their own, which the sign-off's design check refused::

    FAIL  design       13 of 14 items passed, 90 s
            fail bench/runs: 13 runs (at most 12)

so they moved into the latency run, at the other starving setting of the sweep below (free delay 5
at eight credits, where the run of its own used 2 at six credits from reset).

A sweep of the bench's setting on the matcher of ``0d1db80`` (free delays 1 to 6, credits 3 to 12,
the six slot pairs of hosts 1 and 2: 360 runs) starved host 0 only at free delay 2 with six credits
and 5 with eight, and only where host 2's slot follows host 1's. Slice 2 has one more spine station
than slice 1, so its requests reach the crossbar a cycle later. The mended matcher passed all 360,
with 30 cycles the longest wait. A crossbar-level sweep outside the bench (credits 3 to 12, return
delay 0 to 8, six phase pairs, three start cycles, 864 settings) starved the lone request in 18
settings before and in none after, the longest wait 23 cycles at the crossbar. Neither sweep is
kept in the repository.

Latency run, matcher of ``0d1db80`` (simulator, seed 1; the same at seeds 1 to 5 and under the
sign-off bench's own build)::

    FIGURE max_latency_cycles 17
    lone_request phase 3n: 16 cycles
    ERROR cycle 8450: lone_request phase 3n+1: host 0 read not at channel 0 within 40 cycles
    lone_request phase 3n+1: 59 cycles
    ERROR cycle 8841: lone_request phase 3n+2: host 0 read not at channel 0 within 40 cycles
    lone_request phase 3n+2: 60 cycles
    BENCH FAIL

The waits of 59 and 60 cycles end only because the phase's drain stops hosts 1 and 2.
``scripts/netlist_latency.sh``, given the top's RTL with the old crossbar in place of the routed
top, fails and names the lone request; with the present RTL it passes.

========================================  ==================  ==================
Figure                                    Matcher of 0d1db80  Matcher of a3a7308
========================================  ==================  ==================
Lone request, slot 3n (cycles)            16                  21
Lone request, slot 3n+1 (cycles)          59, fails           20
Lone request, slot 3n+2 (cycles)          60, fails           22
Latency without contention (cycles)       17                  17
Permutation, per 1,000 cycles             8,000               8,000
Uniformly random channels                 6,985               6,972
Workload after a core reset               8,000               8,000
Bench sweep, starved of 360               6                   0
Crossbar sweep, starved of 864            18                  0
========================================  ==================  ==================

The rates of ``0d1db80`` are those of its sign-off bench (``runs/port_shares.rst``), those of
``a3a7308`` the sign-off bench of ``ea93212`` (``--only bench``).

Layout and sign-off
-------------------

Only ``rtl/rtu_xbar.sv`` changed among the flow's inputs since ``2b5fd3e``, so the slice's stages
kept their signatures and its layout, and the top was laid out again on the same slice views.
``ea93212`` was cloned into an empty folder, and ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
ran there (108 minutes, the flow's stages already built in the same folder). The flow alone took 8.5
minutes at eight threads. Its finishing stage gives the slice +10.4 ps of setup and +5.1 ps of hold,
as before, and the top +12.1 and +5.3 (was +10.2 and +6.8). Both levels say SIGNOFF PASS::

    SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run, with its sign-off slack and the port register spread::

    PASS  slack        48 of 48 items passed, 1171 s
    PASS  mutants      2 of 2 items passed, 2195 s
    PASS  ir           2 of 2 items passed, 2468 s
    PASS  clocks       16 of 16 items passed, 4055 s
    PASS  drc          3 of 3 items passed, 4842 s
    setup/func/SS | 0.013964 ns (at least 0), host_req_data[241] to gen_host[2].u_h0.fwd_data_out[49]$_DFF_P_/D
    hold/func/FF | 0.00541 ns (at least 0), gen_host[4].u_h0.fwd_data_out[44]$_DFF_P_/QN to gen_host[4].u_h0.fwd_data_out[3]$_DFF_P_/SI
    port_skew/func/SS/clk | 0.013437 ns (at most 0.034), gen_host[5].u_h0.fwd_data_out[37]$_DFF_P_/CLK at 0.4468, mean 0.4334; 0 of 1488 port registers over

The project's own checks in the same run pass except flat timing at SS on the slice port budgets,
listed in ``signoff/pending``. The netlist latency run gives::

    netlist latency: 17 cycles, limit 20
    netlist latency: lone request left after 22 cycles at most

==========================================  ======================  ======================
Figure                                      Layouts of 2b5fd3e      Layouts of ea93212
==========================================  ======================  ======================
Top setup, hold in sign-off (ps)            +9.0, +6.7              +14.0, +5.4
Slice setup, hold in sign-off (ps)          +15.4, +4.5             +15.4, +4.5
Top cells routed, without taps and fill     168,984                 180,197
Top SLVT share                              16.4%                   14.0%
Top power with the slices (TT)              478.7 mW                477.3 mW
Top IR drop, VDD and VSS                    1.66%, 1.56%            1.66%, 1.56%
Flat setup at SS, hold at FF (ps)           +10.0, +5.1             +5.6, +5.1
Flat core skew at SS, FF (ps)               61.2, 28.3              78.0, 55.8
Port groups over their share, top's side    6 (52.6 ps worst)       13 (73.0 ps worst)
Port groups over their share, slice's side  1 (1.1 ps)              0
Bus plan misses under listed keys           171                     183
==========================================  ======================  ======================

The release runs on the same layouts, ``signoff run signoff/NAME.toml -j 12 --release``, one after
the other (slice 12 minutes, top 81 minutes beside a CI run), compare every figure with the record
that the runs above wrote::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``.ci/run`` then passed on a clean clone of ``680bde8`` with an empty home folder in 41 minutes, and
its final DEFs of both levels equal those of the signed-off layouts byte for byte.

What got worse
--------------

The top's new layout takes more than its share at thirteen slice port groups at SS instead of six,
the worst by 73.0 ps on ``xreq_data`` (was 52.6), and seven groups miss for the first time. The
slice's side now meets its share at every port. Flat slack stays positive at every slice pin
(+17.3 ps setup, +36.1 ps hold). The cause is the one in ``signoff/pending``: the top is laid out
against the slice's views and its repairs stop once its own slack is positive, so where its share
lands moves with each layout. The resolved constraints of the hand-off now read the top's outputs
23.2 ps tighter than the source constraints, and miss setup on them by 4.8 ps (was +10.1 ps), for the
reason given in the integration notes. None of this was worked on, since the change asked for was
the matcher's.

Not checked
-----------

- No proof bounds the wait in cycles for every pattern of requests and credits. The turns make a
  waiting queue first in its channel's order and its channel first in its slice's, and the bound is
  measured by the bench and the sweeps.
- The phases meet the failing case only while host 2's requests reach the crossbar a cycle after
  host 1's and channel 0's credit loop keeps its present stations. A change of stations can blind
  them while they still pass on the mended matcher.
