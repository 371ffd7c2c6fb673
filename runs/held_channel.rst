Held channel
============

A channel that keeps its credits stopped requests to other channels (design review row M1). In the
matcher of ``a3a7308`` a slice's accept pointer stayed on a channel until the two were matched in
the first iteration. A channel that holds every credit never grants, so the pointer rested on it
for ever, and the slice took the channels that did grant in a fixed order from it. With channel 0
held and one read of host 3 waiting for it, host 3 streaming to channel 1 and sending one read to
channel 2, channel 1 always won, the read to channel 2 never left, and channel 2's grant pointer,
resting on slice 3, then served the other slices in a fixed order from it, so that a single read of
host 6 never left behind host 4's stream.

Fix
---

Commit ``53910bd`` moved an accept pointer on after 32 batches without a first-iteration accept.
A crossbar-level bench then found an input in which the two pointers of a waiting pair kept
passing each other: five channels held, every slice keeping a queue at channel 0 and one request at
each held channel, and the slice on which channel 0's turn rested resting 32 batches on each held
channel before it reached channel 0. One request waited 1,061 cycles at a channel that freed each
entry after six.

Commit ``6bc6e47`` makes a slice's accept pointer go first to the channels whose grant pointers
rest on the slice, and among them stay on one until matched, until its queue is empty or for at
most 32 batches. A held channel keeps its grant pointer on one slice, so it costs only that slice a
rest, and once a channel's turn reaches a slice, the slice's turn reaches the channel within seven
rests. The same input then waited at most 206 cycles. The bound that follows from the rules is
derived in the interface specification, section "Requests that meet": 56 x (F + 240) cycles for a
channel that returns each credit within F <= 24 cycles of its request, and 63 cycles from the host
port for the lone request case.

Tests
-----

The latency run ends with held channel phases (commit ``0f4fd41``), the issue's input for the
channel triples (held, streamed, read) = (0, 1, 2), (7, 3, 6) and (6, 2, 5), each read failing after
400 cycles. Simulator, seed 1 (the same at seeds 2 to 5)::

    matcher of a3a7308
    ERROR cycle 9515: held_channel 0/1/2: host 3 read not at channel 2 within 400 cycles of its release
    ERROR cycle 10016: held_channel 0/1/2: host 6 read not at channel 2 within 400 cycles
    ...
    held_channel 0/1/2 host 3 read: 912 cycles after release
    BENCH FAIL

    matcher of 6bc6e47
    held_channel 0/1/2 host 3 read: 6 cycles after release
    held_channel 0/1/2 host 6 read: 19 cycles
    FIGURE held_channel_wait_cycles 19
    BENCH PASS

The 912 cycles end only because the phase's drain stops the streams. The first read of each triple
leaves 6 cycles after the release, the best case, because the release comes 100 cycles after the
read and the slice's turn is then already on the read channel; a release 0 to 69 cycles later gave
6 to 40 cycles. The phases therefore catch the hang but would not notice a much longer rest limit.

``make xbar-stress`` (commit ``8457c09``, in CI) runs the crossbar alone with its own slice and
channel models: the triples at six spacings for every held channel, 37,152 lone request settings,
random traffic with channels held for stretches or for ever, and an adversary that times its sends
and the held channels' frees from the pointers. A request at a channel that frees each entry within
its window fails the run after the interface's bound for F = 24, 14,784 cycles. The fault run
patches a copy back to the pointer rule of ``a3a7308`` and must fail. Longest waits in cycles at
the crossbar (the older matchers run from the same bench with their own RTL):

================================  ==========  ==========  ===========  ============
Class                             ``0d1db80`` ``a3a7308`` ``53910bd``  ``6bc6e47``
================================  ==========  ==========  ===========  ============
Held triples                      24          hangs       23           54
Lone request (limit 40)           fails       22          22           22
Random                            708         520         584          590
Adversary, fair share             1,681       1,681       1,681        1,681
Adversary, single request         211         never sent  1,021        1,291
Adversary, full queue             3,151       hangs       6,623        9,017
================================  ==========  ==========  ===========  ============

The adversary's worst cases use one credit at channel 0 and its longest window, and the fair share
case alone, every slice keeping seven requests at a channel that frees one entry in 30 cycles, gives
1,681 cycles, so no bound far below that can hold. The facing rule makes the adversary's full queue
case longer than the rest limit alone (9,017 against 6,623 cycles), because the adversary can hand
held channels from slice to slice, but it removed the passing of the two pointers that the limit
alone allowed. With a window of 30 cycles at the crossbar (F = 27), the adversary kept a channel's
turn on one slice for the whole run: the bound needs F <= 24, as the interface says.

Layout
------

Only ``rtl/rtu_xbar.sv`` changed among the slice's and top's RTL, and the slice's layout stayed the
same byte for byte. The top was laid out again, and its first layout (``6bc6e47``) finished 7.3 ps
short of setup at SS::

    Startpoint: gen_cross[5].u_x0.fwd_data_out[78]$_DFF_P_
    Endpoint: u_xbar.accept_held[7]$_DFF_P_
      71.23  539.41 v gen_cross[5].u_x0.fwd_data_out[78]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      (six repeaters, 133 ps, then the matcher's 16 gates)
          -7.31   slack (VIOLATED)

Every path under 0 ps started at one of a few X0 station request registers and crossed the east
region into the matcher; the routed repair found nothing more to gain. Flat timing also failed
(-7.9 ps at two channel request outputs), and the hand-off's resolved constraints missed the outputs
by 10.4 ps, because both read the top's outputs about 32 ps tighter than the flow.

Commit ``c70e030`` gives each LVT register that starts a path under the routed setup margin (10
ps), or a path to an output under 40 ps, its SLVT twin in the routed ECO stage, before the routed
repair. The first try swapped 44 registers in a session that had not read the SLVT register
library: the swapped registers lost their timing arcs, the flow read +5.1 ps only because their
paths were no longer timed, and flat timing failed with port bits that had no timed path. The ECO
and every later session now read that library when the database holds such a register.

``c70e030`` was cloned into an empty folder, and the flow and then ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran there (the slice's run 12 minutes, the top's 82). The
clone's final DEFs of both levels equal those of the working build byte for byte. The top's
finishing stage gives setup +6.3 ps and hold +5.8 ps; 44 registers were swapped, and the routed
repair that follows changed the flavour of 21 more, so the top's netlist holds 65 SLVT registers.
Both levels say SIGNOFF PASS::

    SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the top's run::

    setup/func/SS | 0.006599 ns (at least 0), host_req_data[400] to gen_host[4].u_h0.fwd_data_out[16]$_DFF_P_/D
    output_setup/func/SS | 0.068225 ns (at least 0), gen_chan[3].u_c0.fwd_data_out[24]$_DFF_P_/QN to chan_req_data[288]
    drop/VDD | 1.6576 % (at most 2.3), 11.6 mV at u_slice_7 (398.52, 361.416)
    all | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The release runs on the same layouts, ``signoff run signoff/NAME.toml -j 12 --release``, one after
the other (the top's beside a CI run), compare every figure with the record that the runs above
wrote::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks in the same run pass except flat timing at SS on the slice port budgets,
listed in ``signoff/pending``. The netlist latency run gives::

    netlist latency: 17 cycles, limit 20
    netlist latency: lone request left after 22 cycles at most
    netlist latency: held channel reads left after 19 cycles at most

``.ci/run`` on a clean clone of ``ffa869e`` (the flow of ``c70e030`` with a changed comment) failed
after 44 minutes at the placed-timing gate, the first time the new top met it::

    placed timing: rtu_slice WNS 9.8 ps
    placed timing: rtu_top WNS -53.2 ps, below -34 ps

The worst placed paths are the crossbar's dequeue from a queue entry into a channel's output
register, which the clock tree and the routed repairs close. The figure is listed in
``signoff/pending`` as ``placed_wns_rtu_top``; the checks after the gate had not run. ``.ci/run``
then passed on a clean clone of ``a3fc431`` with an empty home folder in 44 minutes, and its final
DEFs of both levels equal those of the signed-off layouts byte for byte.

The top's mutation draw keeps the four survivors of the layouts of ``ea93212`` (``runs/mutants.rst``)
and has two new ones in the pointer logic, which have no test yet:

- the wrapped pick of the next channel in an accept pointer's update (``rtu_xbar.sv`` line 49,
  ``!lower_seen`` inverted where the function serves ``accept_pointer``), which can leave the
  pointer on no channel or on two;
- the reset value of the rest count of one slice's accept pointer (line 260, bit 0 at 1), which
  only shortens that slice's first rest by one batch after reset and is not seen at the ports by
  the bench.

==========================================  ======================  ======================
Figure                                      Layouts of ea93212      Layouts of c70e030
==========================================  ======================  ======================
Top setup, hold in sign-off (ps)            +14.0, +5.4             +6.6, +4.7
Slice setup, hold in sign-off (ps)          +15.4, +4.5             +15.4, +4.5
Top cells routed, without taps and fill     180,197                 178,568
Top SLVT share                              14.0%                   15.3%
Top power with the slices (TT)              477.3 mW                478.3 mW
Top IR drop, VDD and VSS                    1.66%, 1.56%            1.66%, 1.56%
Flat setup at SS, hold at FF (ps)           +5.6, +5.1              +6.3, +5.1
Flat core skew at SS, FF (ps)               78.0, 55.8              68.4, 54.3
Uniformly random channels, per 1,000        6,972                   7,074
Top mutants caught, all and control         27 of 30, 19 of 20      26 of 30, 18 of 20
==========================================  ======================  ======================

Against the layouts that the matcher changes replaced
-----------------------------------------------------

The figures that stand as listed misses, and the hand-off's resolved constraints, on the layouts of
``2b5fd3e`` (the last before the matcher of ``a3a7308``), of ``ea93212`` and of ``c70e030``, from
``make flat-timing``, ``make check-bus-plan-final`` and ``make handoff`` on each:

========================================  ==================  ==================  ==================
Figure                                    ``2b5fd3e``         ``ea93212``         ``c70e030``
========================================  ==================  ==================  ==================
Port groups over their share, top's side  6, 52.6 ps worst    13, 73.0 ps         14, 63.5 ps
Port groups over their share, slice side  1 (1.1 ps)          0                   0
Resolved top outputs, setup at SS         +10.1 ps            -4.8 ps             +4.6 ps
Bus plan misses under listed keys         171                 183                 175
``bus_flight_station_SS``                 50, 459.7 ps        52, 476.1 ps        53, 455.3 ps
``bus_flight_pins_to_c0_SS``              221.6 ps            257.8 ps            235.0 ps
``bus_flight_c0_to_pins_SS``              3, 182.5 ps         8, 222.8 ps         8, 228.1 ps
``bus_flight_h0_to_pins_SS``              170.3 ps            175.3 ps            184.5 ps
``bus_flight_read_merge_SS``              9, 373.9 ps         14, 404.8 ps        9, 387.6 ps
``bus_flight_reset_clear_SS``             448.5 ps            448.6 ps            457.4 ps
``bus_flight_station_FF``                 8.0 ps              7.9 ps              7.2 ps
``bus_flight_unit_logic_FF``              5, 8.5 ps           8, 7.3 ps           5, 7.6 ps
``bus_flight_c0_to_router_FF``            2, 10.6 ps          3, 10.4 ps          0
``bus_flight_slice_reset_FF``             6                   7                   6
``bus_layers``                            69.8% lowest        66.8%               66.1%
========================================  ==================  ==================  ==================

The layouts of ``c70e030`` are better than those of ``ea93212`` on about half the rows, and worse than those
of ``2b5fd3e`` on the number of port groups and their worst miss (``xreq_data``, ``cfg_rdata``
38.5 ps against 26.8, ``stat_clearing`` 25.6 and ``cfg_done`` 23.6 against 22.8), on the resolved
outputs (+4.6 against +10.1 ps), on the total of bus plan misses and on nine of the eleven bus plan
keys in the table. None of these figures was
worked on: every change of the top's netlist places the whole top again, the port groups and flights
move by tens of picoseconds between such layouts, and the SLVT swap only shortens paths that start
at a swapped register. An ECO of the matcher change on the routed database of ``2b5fd3e``, which
would keep every other figure, was not tried.
