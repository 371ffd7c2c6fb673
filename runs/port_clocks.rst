Port register clocks and the slice clock trunk on routed wires
=============================================================

The whole sign-off of the top on the layout of ``2cb9802`` failed ``slack`` by 0.2 ps at one host input
and ``clocks`` on port-register skew (50.3 ps at SS and 34.7 ps at TT against 34). Flat timing on the
same layout put the boundary spread at 46.5 ps at SS and 32.9 ps at FF against the plan's 30. Both
come from the same fault: the top's clocks are balanced on placement estimates, and the routed wires
do not keep that balance.

Cause
-----

The clock arrival was read at every register of the top at three stages of the layout of ``2cb9802``
(SS, the flow's own parasitics), grouped by station:

=====================================  ==========  ===========  =========
Stage                                  H0 (west)   C0 (east)    all
=====================================  ==========  ===========  =========
Tree stage, placement estimates        455-460     458-464      461.6
Global route, route estimates          484-489     511-524      522.9
Routed, extracted                      429-434     455-464      464.6
=====================================  ==========  ===========  =========

The host stations at the west edge were balanced when placed and 35 ps early once routed, where their
leaves run straight while the middle of the tree takes detours. The flow's hold repair had padded the
host inputs for the placed clocks (four hold buffers on ``host_req_data[686]``), and the early routed
clock then took the setup margin::

    host_req_data[686] (in)  ...  hold28619 hold28620 hold28621 hold28622 ...
    gen_host[7].u_h0.fwd_data_out[14]$_DFF_P_/CLK   (capture at 404 ps, reference register at 510 ps)
    -0.0002   slack (VIOLATED)

The slice clock trunk has the same fault the other way round. Its delay stages are set at the tree
stage on estimates that price its M6 and M7 wires higher than extraction does, and its east half routes
slower than its west half. Routed, the west columns reached their pins at 251 ps and the east columns at
273 ps, against a target of 273 ps. Giving the trunk's nets a greatest length, so that the router takes
them first, left that difference as it was (21 ps) and was taken out again.

Fix
---

- ``flow/port_clocks.tcl`` runs in the global-route stage, before its repair. It finds the registers on
  paths from the top's inputs and the slices' outputs, and to the top's outputs and the slices' inputs,
  and puts delay stages between the driver and the loads of each of their leaf nets that arrives more
  than 8 ps before the registers' mean (``port_clock_tolerance``). Each early leaf takes one stage at a
  time, at most three, and the last stage takes the clock buffer size that brings its loads nearest the
  mean. The hold and setup repairs that follow see the clocks as they will be routed.
- ``flow/rtu_top.trunk_trim.tcl`` runs in the routed ECO stage on extracted wires, ahead of the routed
  repair. It puts a delay stage in front of each column buffer that is early against the latest column,
  then adds root stages while the pins' mean is early, and sizes the first root stage, each edit placed,
  routed and extracted again by the router's own incremental routing. The target is the registers' mean
  less the slice's insertion read from its view at the pins' slew (191.3 ps at 48 ps of slew, against the
  185.7 ps of the table's first entry that the tree stage uses).

Results
-------

Sign-off figures are ``signoff run signoff/rtu_top.toml --only ...`` on each layout; flat figures are
``make flat-timing``. The builds are those of the named commits at eight threads, not clean clones.

===========================================  ================  ================  =================
Figure                                       ``2cb9802``       ``02a2f8a``       ``499bdbc``
===========================================  ================  ================  =================
Sign-off setup / hold (ps)                   -0.2 / +9.2       +7.7 / +7.6       -7.7 / +7.6
Port-register skew SS / TT / FF (ps, 34)     50.3 / 34.7 / 25.9  8.4 / 9.6 / 12.1  not run
Leaves delayed / stages                      none              63 / 108          110 / 197
Slice pins, routed, west / east (ps)         250 / 271         250 / 271         273.2 / 273.3
Slice registers' means, SS (ps)              442.2 to 465.2    not read          461.4 to 463.8
Top registers' mean, SS (ps)                 464.6             468.8             464.5
Boundary spread SS / FF (ps, plan 30)        46.5 / 32.9       49.5 / 37.3       25.9 / 20.2
Flat setup SS / hold FF (ps)                 +6.0 / +9.3       -16.2 / +7.8      +2.4 / +7.8
Core skew SS / FF (ps, limit 120)            72.8 / 41.9       76.6 / 45.9       72.5 / 34.1
Routed setup / hold, flow (ps)               +8.3 / +9.4       +5.5 / +7.8       +1.2 / +7.8
Slice port groups short, top / slice side    13 / 2            17 / 2            13 / 2
===========================================  ================  ================  =================

A first version of the trim added a root stage whenever the pins were early by more than the tolerance
and read the slice's insertion at the table's first entry. It ended 10 ps late, the slices' registers
stood 15 to 20 ps after the top's, and the boundary spread rose to 63.1 ps at SS, set by the sequencer's
``ctl`` and ``stat`` registers, 42 ps early, across ``ctl_interleave`` and ``stat_clearing``. The present
version stops at half a stage, sizes the root stage, reads the insertion at the pins' slew, and the
registers across the slice pins join those of the top's ports in ``flow/port_clocks.tcl``.

With the host stations at the mean but the slices still early, flat timing failed at SS on the host
outputs (``host_rej_data[157]`` at -16.2 ps), since the flat run's port delays count from the mean of
all registers, the slices' included. With the trunk trimmed the slices' registers stand within 3 ps of
the top's, and both the flat setup and the boundary spread pass.

After the review of these steps (``doc/design_review.rst``, rows K5 to K18) the port delays are read
again after each step, a root stage is added only while the pins are early by more than half a stage,
and the top's routed ECO no longer runs the tree repair. On the build of ``54f3bb8`` the trunk pins
stand at 276.2 ps against 276.8 ps, flat setup is +3.0 ps at SS and hold +6.6 ps at FF, the boundary
spread is 28.5 ps at SS and 20.7 ps at FF, and the flow's routed setup +2.2 ps. The sign-off of that
layout is in ``runs/release_1.0.rst``.

Open
----

- On the layout of ``499bdbc`` sign-off setup failed by 7.7 ps at SS at 55 host inputs
  (``host_req_data[229]`` into ``gen_host[2].u_h0``): the input carries four hold buffers, and flow
  timing gives that path 34.5 ps of hold to spare at FF. The routed setup of the top in the flow
  is +1.2 to +2.2 ps, below the 10 ps that the routed repair aims at.
- The top's earliest registers (``u_sequencer.data`` and ``u_sequencer.read_data``, 422 ps, 42 ps before
  the mean) are not among those the port step selects, which takes only the worst start point of each path
  into an output or a slice input (review row K9), and they set the core skew.
- The slice port budgets still fail at 15 port groups, now led by ``xreq_data`` (63.5 ps on the top's
  side) and the configuration read data (33.7 to 40.9 ps).
