Waratah-RTU bus plan
====================

Every long bus of the top runs along the spine between the two slice rows,
from the host pins on the west edge to the crossbar and the channel pins in
the east region. It is registered at stations built from ``rtu_bus_station``,
and between stations it is a repeated wire on M4 and M6, with M5 and M7 for
the drops into the slice pins on the slices' north edges. This note gives
each bus's stations, layers and repeater pitch, the budget of every hop, and
the slice port budgets that follow from them. The core reset is planned as one
more bus, from its synchronizer to a stage register in every unit.
``scripts/check_bus_plan.tcl`` holds the placed top to the stations and hop
lengths (``make check-bus-plan``) and the routed top also to the layers,
repeater spacing and extracted flight of every segment
(``make check-bus-plan-final``).


Repeated wire
-------------

The repeated-wire delay was measured with ``scripts/wire_delay.tcl``
(``make wire-delay``), which builds chains of ten repeaters between two
``SDFHx1_ASAP7_75t_L`` flops in a scratch floorplan, places the repeaters at
a fixed pitch on a straight line, sets the wire RC of one layer from the
kit's ``setRC.tcl`` (``set_wire_rc -layer``) and estimates parasitics from
the placement. The delay per um is taken between the second and the last
repeater, away from both flops. The runs are ``build/busplan/wire_delay_SS.log``
and ``build/busplan/wire_delay_FF.log``, on the kit's NLDM libraries with no
placed database involved. ASAP7 has one RC set, so the fast corner differs
only in its cells.

.. list-table:: Delay of repeated wire at SS, best repeater at each pitch (ps/um)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Layer
     - 50 um
     - 75 um
     - 100 um
     - 125 um
     - 150 um
     - 200 um
     - 300 um
   * - M4
     - 0.707
     - 0.624
     - 0.598
     - **0.594**
     - 0.604
     - 0.646
     - 0.767
   * - M5
     - 0.673
     - 0.587
     - 0.555
     - **0.550**
     - 0.552
     - 0.584
     - 0.681
   * - M6
     - 0.639
     - 0.540
     - 0.494
     - 0.475
     - **0.466**
     - 0.470
     - 0.513
   * - M7
     - 0.600
     - 0.497
     - 0.456
     - 0.433
     - **0.424**
     - 0.425
     - 0.462

``BUFx6f_ASAP7_75t_L`` gives the least delay at every pitch. ``BUFx4`` in
LVT is about 35% slower on M4 (0.802 ps/um at best, at 150 um) and the RVT
``BUFx4`` slower again (1.028 ps/um), so neither is used on the spine.

.. list-table:: Repeater plan
   :header-rows: 1
   :widths: 14 22 12 16 18 18

   * - Layer
     - Use
     - Pitch
     - SS delay
     - Flight a segment (SS)
     - Early flight a segment (FF)
   * - M4
     - spine, east-west
     - 125 um
     - 0.594 ps/um
     - 74.3 ps (slew 104 ps)
     - 48.5 ps (0.388 ps/um)
   * - M6
     - spine, east-west
     - 150 um
     - 0.466 ps/um
     - 69.9 ps (slew 94 ps)
     - 44.0 ps (0.293 ps/um)
   * - M5
     - drops to slice pins
     - none
     - 0.550 ps/um repeated
     - under 33 ps for a 60 um drop
     -
   * - M7
     - drops over the slices
     - none
     - 0.424 ps/um repeated
     - under 26 ps for a 60 um drop
     -

A drop is at most the spine height (60 um) and is shorter than one pitch,
so it is not repeated. The delay curve is flat within 3% from 100 to 150 um
on M4 and from 125 to 200 um on M6, so a repeater may move by a quarter
pitch to find a free site. Budgets below use the M4 figure for every hop,
which covers a bus that is routed on M6.


Stations
--------

.. list-table:: Stations of the top (instance names as placed)
   :header-rows: 1
   :widths: 26 30 44

   * - Station
     - Instances
     - Planned place
   * - H0, host input register
     - ``gen_host[k].u_h0``, every link, both ways
     - Within 30 um of the west edge, in the spine band
   * - H1, host spine station
     - ``gen_host[k].gen_h1.u_h1``, slices in columns 2 and 3
     - In the spine band, about the boundary of columns 1 and 2
   * - X0, crossbar station
     - ``gen_cross[k].u_x0``, every slice, both ways
     - In the spine band, between slice k's pins and the crossbar,
       within 300 um of each
   * - Configuration station
     - ``u_cfg_station``, bus to all slices and their read data
     - In the spine band beside the sequencer, below the channel between
       slices 5 and 6
   * - C0, channel register
     - ``gen_chan[c].u_c0``, every channel, both ways
     - Within 40 um of the east edge, beside its own pins
   * - Core reset synchronizer
     - ``u_core_reset_sync``
     - In the configuration station's fence
   * - Reset stages
     - ``u_reset_stage`` in every station, ``u_xbar_reset_stage``,
       ``u_router_reset_stage``, ``u_sequencer_reset_stage``,
       ``u_bridge_reset_stage``, ``g_slice_reset[k].u_reset_stage``
     - With their own station, or placed by their loads; a slice's stage
       beside its ``rst_n`` pin

The spine band is the space between the south row's pin edge and the north
row's (200.88 to 261.36 um in the routed top of ``3e39fa5``). No station may be
farther than 300 um from the next one along its bus, counted as the
Manhattan distance between the centroids of the two stations' registers (or
of the pins they serve). The one exception is the hop from C0 into the
completion router's queues, which may be 400 um long (see below).

.. list-table:: Buses
   :header-rows: 1
   :widths: 30 36 16 18

   * - Bus
     - Stations in order
     - Layers
     - Longest hop planned
   * - Host request and reject credit
     - west pins, H0, (H1,) slice ``req_*``, ``rej_credit``
     - M4, M6, drop M5 or M7
     - H0 to slice 1, about 250 um
   * - Ingress credit and reject
     - slice ``req_credit``, ``rej_*``, (H1,) H0, west pins
     - M4, M6, drop M5 or M7
     - as above
   * - Slice to crossbar request
     - slice ``xreq_*``, X0, crossbar queues
     - M4, M6, drop M5 or M7
     - 300 um (slices 0 and 4)
   * - Crossbar credit and completions
     - crossbar and completion router, X0, slice ``xcredit_*``, ``cpl0_*``, ``cpl1_*``
     - M4, M6, drop M5 or M7
     - 300 um (slices 0 and 4)
   * - Configuration bus
     - sequencer, configuration station, all slices ``cfg_*``
     - M4, M6, drop M5 or M7
     - about 240 um (slices 0, 3, 4, 7)
   * - Read data and done
     - slices ``cfg_done``, ``cfg_rdata*``, merge, configuration station
     - M4, M6, drop M5 or M7
     - about 240 um
   * - Channel links
     - crossbar output, C0, east pins, and back to the completion router
     - M4, M6 along the east edge
     - 300 um (pins spread over the east edge), 400 um from C0 to the
       completion router
   * - Core reset
     - synchronizer, the 41 reset stages' clears; slice stages, slice ``rst_n``
     - M4, M6, drop M5 or M7
     - under 400 um (synchronizer to the C0 stages)

The sequencer's ``ctl_bucket_shift`` and ``ctl_interleave`` registers feed
the slices directly and sit with the configuration station, so they take
the configuration bus's budget.


Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

The core reset leaves ``u_core_reset_sync`` (two flops with asynchronous
assertion), which is fenced with the configuration station in the middle of
the spine, and reaches nothing but the clears of 41 reset stage registers:
one in each bus station, one each in the crossbar, the completion router, the
sequencer and the bridge's core side, and one beside each slice's ``rst_n``
pin. Each stage's data input is 1. The release is timed like data, so the bus
has two kinds of segment:

- synchronizer to each stage's clear, checked for recovery at SS and removal
  at FF;
- a slice's stage to the slice's ``rst_n`` pin, a registered input of the
  slice with a port share of 0.40 of the period (272 ps), checked for
  recovery and removal inside the slice's timing view.

A station's stage drives only its own station's valid registers, so that hop
stays inside the station and is not a bus segment. The assertion passes
through the clears without a clock and is not timed (``doc/spec.rst``,
Clocking).


Hop budgets
-----------

Each hop is budgeted in the form of "System Level Timing Closure using
HSPICE", section 3.0 (Static Timing Analysis). Setup is checked at SS and
hold at FF. The launch window is the launching flop's clock-to-output range,
the flight is the repeated wire and any gate at either end, and the clock
terms are the 30 ps that the plan allows between any two stations and
between a station and a slice's port register. With a 5% late derate on
data, a setup uncertainty of 20.4 ps and an 8 ps hold uncertainty:

- setup margin = 680 - 20.4 - 30 - 1.05 x (late launch + maximum flight) - setup
- hold margin = 0.95 x (early launch + minimum flight) - 30 - 8 - hold

.. list-table:: Flop figures (``SDFHx1_ASAP7_75t_L``, from the wire delay runs)
   :header-rows: 1
   :widths: 20 40 20 20

   * - Corner
     - Clock-to-output (launch window)
     - Setup
     - Hold
   * - SS
     - 48.8 to 51.2 ps
     - 22.8 ps
     - -13.6 ps
   * - FF
     - 25.2 to 27.7 ps
     - 13.9 ps
     - -5.0 ps

A hop of zero length fails hold by 9.1 ps at FF, so every hop needs at least
15 ps of early flight at FF. Repeated M4 gives that from 40 um on, and the
hold repair puts a delay buffer on shorter hops (X0 beside slices 3 and 7,
the crossbar output beside C0, the sequencer beside its station).

.. list-table:: Budget of each kind of hop (ps; flight at 300 um of M4 unless noted)
   :header-rows: 1
   :widths: 28 12 16 12 10 11 11

   * - Hop
     - Launch SS (FF)
     - Flight max SS, min FF
     - Setup SS, hold FF
     - Ends
     - Setup margin
     - Hold margin
   * - Station to station or slice port (host, crossbar, completions)
     - 51.2 (25.2)
     - 178.2, 15
     - 22.8, -5.0
     - 20
     - 344.9
     - 5.2
   * - Configuration station to all slices (fanout tree)
     - 51.2 (25.2)
     - 178.2, 15
     - 22.8, -5.0
     - 40
     - 323.9
     - 5.2
   * - Slice read data through the merge to the station
     - 51.2 (25.2)
     - 178.2, 15
     - 22.8, -5.0
     - 60
     - 302.9
     - 5.2
   * - West pins to H0 (input budget 340)
     - 340 (0)
     - 53.5 (90 um), 40
     - 22.8, -5.0
     - 0
     - 210.6
     - 5.0
   * - H0 to west pins (output budget 340)
     - 51.2 (25.2)
     - 53.5 (90 um), 20
     - 340, 0
     - 0
     - 179.7
     - 4.9
   * - East pins to C0 (completions, input budget 270)
     - 270 (0)
     - 178.2, 40
     - 22.8, -5.0
     - 0
     - 149.7
     - 5.0
   * - C0 to the completion router's queues (400 um of M4)
     - 51.2 (25.2)
     - 237.6, 15
     - 22.8, -5.0
     - 20
     - 282.6
     - 5.2
   * - C0 to east pins (requests, output budget 300)
     - 51.2 (25.2)
     - 178.2, 20
     - 300, 0
     - 0
     - 88.7
     - 4.9

"Ends" is the allowance for gates at the two ends of a hop: the inverter
behind the flop's QN and the synchronous reset gate on a valid (20 ps), a
buffer tree that drives eight slices (40 ps), and the eight-way OR that
merges the slices' read data ahead of the station (60 ps). At the pins the
port budget takes the place of the partner's launch, and the minimum flight
is what the hold repair must add, because the partners' minimum delays are
zero. The setup margins are left for detours around the slices' corners and
for logic that later changes add at either end.

Three kinds of hop end in a unit's own logic rather than in a register
behind a wire: X0 into the crossbar (the first matching iteration reads the
arrivals directly), C0 into the crossbar's channel credit counters, and the
configuration station's return into the sequencer. Their flight includes
that logic, so the plan gives them what the period leaves at zero margin:
(680 - 20.4 - 30 - 22.8) / 1.05 - 51.2 = 526.7 ps.

The reset segments use the reset stage flop (``DFFASRHQNx1_ASAP7_75t_L``)
with its figures from the routed top: clock to QN 70 ps at SS and 33 ps at FF
for the synchronizer's second flop, 94 ps at SS for a slice's stage with its
inverter, recovery 24.8 ps at SS and removal 21.4 ps at FF (figures of the
twelve-descriptor layout). The synchronizer stands in the middle of the
spine. On the layout of ``3e39fa5`` its station lies 325.6 to 387.5 um from
the C0 stations and 215.6 to 231.5 um from the H0 stations (Manhattan
distance between the registers' centroids in the top's final DEF), so the
plan takes 400 um of repeated M4 (237.6 ps) and the 40 ps of a fanout tree.

.. list-table:: Budget of the core reset segments (ps)
   :header-rows: 1
   :widths: 28 12 16 14 10 10 10

   * - Hop
     - Launch SS (FF)
     - Flight max SS, min FF
     - Recovery SS, removal FF
     - Ends
     - Recovery margin
     - Removal margin
   * - Synchronizer to a reset stage's clear
     - 70 (33)
     - 237.6, 35
     - 24.8, 21.4
     - 40
     - 239.8
     - 5.2
   * - Slice's stage to the slice's ``rst_n`` (share 272)
     - 94
     - 135.0, 15
     - in the slice
     - 0
     - 1.5
     - in the slice

The removal margin is 0.95 x (33 + 35) - 30 - 8 - 21.4. At the slice pin
the port share takes the place of the capture: 30 + 1.05 x (94 + 135.0) is
270.5 ps of the 272 ps share, and the slice's own view checks recovery and
removal behind the pin. The minimum is the 15 ps that the top's hold repair
gives every slice port.

The routed check holds each segment's extracted flight to the maximum at SS
and the minimum at FF of its kind. The maximum is the flight of the tables
above with its ends, since the measured flight takes in the gates at either
end.

.. list-table:: Flight budgets that the routed check holds (ps)
   :header-rows: 1
   :widths: 18 52 15 15

   * - Kind
     - Segments
     - Max at SS
     - Min at FF
   * - ``station``
     - station to station or slice pin, slice pin to station, crossbar and
       router outputs to X0 and C0
     - 198.2
     - 15
   * - ``unit_logic``
     - X0 into the crossbar, C0 into the crossbar's credit counters, the
       configuration station into the sequencer
     - 526.7
     - 15
   * - ``cfg_fanout``
     - configuration station and sequencer ``ctl_*`` to all slices
     - 218.2
     - 15
   * - ``read_merge``
     - slices' ``cfg_*`` and ``stat_*`` outputs to the station and sequencer
     - 238.2
     - 15
   * - ``pins_to_h0``, ``h0_to_pins``
     - west pins to H0 and back
     - 53.5
     - 40, 20
   * - ``pins_to_c0``, ``c0_to_pins``
     - east pins to C0 and back
     - 178.2
     - 40, 20
   * - ``c0_to_router``
     - C0 into the completion router's queues
     - 257.6
     - 15
   * - ``reset_clear``
     - core reset synchronizer to each stage's clear
     - 277.6
     - 35
   * - ``slice_reset``
     - slice's reset stage to its ``rst_n`` pin
     - 135.0
     - 15


Slice port budgets
------------------

A slice port sees the top's part of its hop as an input or output delay,
counted from the mean clock arrival at the slice's registers. The first
budgets came from this plan: for an input the skew, the station's derated
launch and the derated flight with its ends; for an output the skew, the
derated flight with its ends and the station's setup (0.40 to 0.47 of the
period). The flat runs of the routed layouts showed that the top's side of
most ports needs far more than that (up to 167 ps more at SS), while the
slice's side used much less than its part, because the repair buffers,
fanout and clock arrival of the routed top were not in the estimate.

The shares are therefore taken from the flat runs (``make flat-timing``),
port by port, in ``constraints/rtu_slice.func.sdc``:

- the top's need at a port is its share less the top's margin at its worst
  pin over the eight slices at SS, and the slice's need the rest of the
  period less the slice's margin;
- the share is the top's need plus 10 ps, but no more than leaves the slice
  10 ps over its own need, in the flat run and in its own timing;
- the second pass took the larger of two top layouts' needs, since the
  top's need at some ports moved by up to 74 ps between layouts;
- every share stays at 0.40 of the period or more, since sign-off holds every
  port of a block without a port budget in its limits to at least that.

.. list-table:: Slice port shares of the period (func, from the second pass)
   :header-rows: 1
   :widths: 40 14 10 36

   * - Ports
     - Share
     - Minimum (ps)
     - Note
   * - ``rst_n``
     - 0.40
     - 0
     - stage register beside the pin; recovery and removal
   * - ``req_valid``, ``req_data``, ``req_credit``
     - 0.47, 0.64, 0.65
     - 0
     -
   * - ``rej_valid``, ``rej_data``, ``rej_credit``
     - 0.62, 0.63, 0.54
     - 0
     -
   * - ``xreq_valid``, ``xreq_chan``, ``xreq_data``
     - 0.62, 0.59, 0.53
     - 0
     - ``xreq_data`` limited by the slice's need
   * - ``xcredit_valid``, ``xcredit_chan``
     - 0.62, 0.63
     - 0
     -
   * - ``cpl0_valid``, ``cpl0_data``, ``cpl1_valid``, ``cpl1_data``
     - 0.58, 0.65, 0.57, 0.65
     - 0
     -
   * - ``cfg_valid``, ``cfg_op``, ``cfg_all``, ``cfg_slice``
     - 0.51, 0.58, 0.58, 0.62
     - 0
     -
   * - ``cfg_index``, ``cfg_slot``, ``cfg_raw``, ``cfg_wdata``
     - 0.63, 0.56, 0.60, 0.66
     - 0
     - ``cfg_wdata`` limited by the slice's need
   * - ``ctl_bucket_shift``, ``ctl_interleave``, ``slice_id``
     - 0.62, 0.56, 0.47
     - 0
     - ``slice_id`` is tied at the top
   * - ``cfg_done``, ``cfg_rdata_valid``, ``cfg_rdata``
     - 0.61, 0.64, 0.61
     - 0
     - ``cfg_rdata`` limited by the slice's need
   * - ``stat_clearing``, ``stat_underflow``
     - 0.58, 0.69
     - -10, 0
     - the top's register of ``stat_clearing`` needed 8.8 ps more hold at
       FF than a zero minimum leaves it
   * - ``scan_in``, ``scan_out``
     - 0.40
     - 0
     - not timed for setup in this mode

The other minimum delays are zero, since the top's hold repair gives every
hop its minimum flight. The scan ports keep their own share of 0.40, because
they are not timed for setup in the functional mode. ``clk`` is the clock,
and ``scan_en`` and ``test_mode`` are held by case analysis, so they take no
share. ``make check-port-shares`` reads the functional constraints on the
synthesized slice and compares the delay applied at every bit of every port
with this table, one port at a time. Where the two sides'
needs together exceed the period, the slice keeps its 10 ps and the top's
side stays short: on the layouts of ``3e39fa5`` that is four port groups on
the top's side (up to 49.0 ps on ``xreq_data`` and 19.8 ps on ``cfg_done``)
and one on the slice's (1.1 ps on ``req_data``), with positive flat slack at
every pin (``doc/integration.rst``, port budgets; listed as
``flat_timing_budgets``).


Checks
------

``scripts/check_bus_plan.tcl`` reads the placed or the routed DEF with the
kit's LEFs and the slice's abstract, finds each station's registers by
instance name and checks that:

- every H0 register lies within 30 um of the west edge and every C0 register
  within 40 um of the east edge;
- every H1, X0 and configuration station register lies in the spine band;
- every station's registers, its reset stage among them, lie inside its own
  fence, and the core reset synchronizer inside the configuration station's;
- no hop listed under Buses is longer than 300 um between centroids, or
  400 um from C0 to the completion router's queues.

It also counts the buffers and inverters that follow the station and slice
outputs. With the routed top's SPEF (``make check-bus-plan-final``) it reads
the slice's timing views at SS and FF and the top's functional constraints,
annotates the SPEF at each corner and removes the derates, since the budgets
apply them. It then finds the worst path to every endpoint that starts at the
host and channel input pins, at any station register, at a slice's outputs,
at the core reset synchronizer or at a slice's reset stage, and every path
that ends at a station register or at a slice's ``ctl_*`` pins. Scan pins
are left out. Each path is filed under the units at its two ends, and:

- its flight (from the launching register's output pin, an input pin or a
  slice's output pin, to the capturing register's data or clear pin, a
  slice's input pin or an output pin) must stay within the maximum of its
  kind at SS and above the minimum at FF (table above);
- at least 85% of each bus's routed wire must lie on M4 to M7. At the planned
  pitch a hop's two pin accesses take about 10 um of M2 and M3 for 125 um of
  wire, and the stations' own wiring adds a little;
- no repeater may stand farther from the next cell of its path than the
  pitch of the layer that carries most of its wire, plus a quarter (156 um on
  M4 and M5, 188 um on M6 and M7).

A miss fails the check unless ``signoff/pending`` lists its key with a
reason: ``bus_flight_KIND_SS`` or ``bus_flight_KIND_FF`` for a flight,
``bus_layers`` and ``bus_repeaters`` for the buses, and
``bus_segment_length`` for the hop lengths. The log names every segment with
its two flights (``FLIGHT`` lines) and reports the worst path of each bus.
``make check-bus-plan-fault`` moves one configuration station register out of
the spine in a copy of the DEF and passes only when the check fails on it.
``make check-bus-plan-flight-fault`` cuts the slice reset hop's budget to
20 ps in the check's own session, reads no pending list, and passes only when
the check fails on those segments.


Station regions
---------------

The placer pulls each station toward its loads unless it is held, so the
top's floorplan fences every station's registers in a region of its own
(``odb`` region and group of the same name). The regions are of the
inclusive kind, and buffers from the repair may still land in them. A
station region is sized so that its flops, counted as scan flops, fill at
most a quarter of it, which leaves room for the station's own gates and the
hold buffers of its short hops. Each H1 and X0 station is 40 rows
(10.8 um) tall and stands against the pin edge of its own slice row, and
the configuration station, twice as tall, stands in the middle. The rest
of the spine stays free for the repeaters of the buses that pass.

.. list-table:: Station regions in the routed top of ``3e39fa5`` (um)
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Registers
     - Box
   * - ``host_input``
     - every ``u_h0``, 94 each with its reset stage
     - 2.16 to 28.13, 203.04 to 259.20
   * - ``channel_output``
     - every ``u_c0``, 94 each
     - 546.64 to 580.61, 42.39 to 460.08
   * - ``configuration``
     - ``u_cfg_station`` (199) and ``u_core_reset_sync`` (2)
     - 220.00 to 233.60, 220.32 to 241.92
   * - ``host_spine_2``, ``_3``
     - ``u_h1`` of slices 2 and 3, 94 each
     - 211.90 to 224.69 and 228.91 to 241.70, 203.04 to 213.84
   * - ``host_spine_6``, ``_7``
     - ``u_h1`` of slices 6 and 7
     - as above, 248.40 to 259.20
   * - ``cross_0`` to ``cross_3``
     - ``u_x0`` of slices 0 to 3, 99 each
     - from 274.75, 292.46, 310.23 and 422.60 (each 13.4 wide), 203.04 to 213.84
   * - ``cross_4`` to ``cross_7``
     - ``u_x0`` of slices 4 to 7
     - as above, 248.40 to 259.20

The host band is 26 um wide and the channel band 34 um, inside the 30 um
and 40 um of the plan. Each fence was sized so that its flops, counted as
scan flops, fill at most a quarter of it. The host and configuration stations stand about the
channel between columns 1 and 2. Each crossbar station stands over its own
slice's pins, except that those of columns 0 and 1 stand no more than
170 um west of the east region (x = 451.44 um), so that their hop into the
crossbar queues keeps within 300 um with room for the spread of the queues.
At twelve descriptors that reach was 200 um. At ten it left the crossbar's
output multiplexers, which reach from the westmost queue to the channel's
output register, 10 to 24 ps short of setup, so it was cut to 170 um
(``flow/rtu_top.cfg.tcl``).

The completion router holds no station, and its queues stay where the
placer puts them. Only the flops of the flat netlist keep their hierarchical
names, so a fence around the router holds its registers and leaves its gates
outside. Two such fences were tried on the twelve-descriptor layout, where
the queues stood near x = 250 um, and both broke timing:

.. list-table:: Fences tried for the completion router (twelve descriptors, placed, SS)
   :header-rows: 1
   :widths: 40 14 46

   * - Router region
     - WNS (ps)
     - Worst paths
   * - East region at spine height, 38.8 x 84.2 um
     - -405.6
     - crossbar ``final_match`` to ``chan_data``, as the crossbar queues
       were pushed west into the spine
   * - Spine between ``cross_2`` and ``cross_3``, 99 x 56 um
     - -435.1
     - C0 to the router's ``queue_count`` and its pick logic to
       ``first_info`` and ``second_info``
   * - None
     - +4.9
     - none failing

Without a fence, C0 lay 325 to 380 um from the router's queues at twelve
descriptors, so the plan allows 400 um on that hop. The budget above shows
282.6 ps of setup margin at that length, which holds the router's write
decode. On the layout of ``3e39fa5`` the hop is 101.7 to 225.2 um long.


Results
~~~~~~~

The station regions were introduced on a placed top at twelve descriptors,
with these results:

.. list-table:: Check before and after the station regions (twelve descriptors)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Without regions
     - With regions
   * - H0 within 30 um of the west edge
     - fails for all 8 links (up to 143 um)
     - passes
   * - C0 within 40 um of the east edge
     - fails for all 8 channels
     - passes
   * - H1, X0 and configuration station in the spine band
     - fails for 4 X0 stations
     - passes
   * - Longest hop
     - 326.7 um (C0 1 to the router)
     - 379.7 um (C0 3 to the router), 244.7 um elsewhere
   * - Placed WNS, TNS (SS)
     - +21.9 ps, 0
     - +4.9 ps, 0


Routed top
----------

The routed check (``scripts/check_bus_plan.tcl`` with the settings of
``make check-bus-plan-final``) ran on the layout of ``3e39fa5``. That layout is
the matcher ECO on the frozen routed top of ``2b5fd3e``. The ECO replaces
the crossbar matcher's logic and repairs the paths that it slowed, and every
station register stays where it stood. The check says BUS PLAN CHECK PASS
with 169 misses under 16 keys, every one listed in ``signoff/pending``: the
plan's stations hold, and its flights, layers and two hop lengths do not.

.. list-table:: Routed top against the plan, layout of ``3e39fa5``
   :header-rows: 1
   :widths: 22 22 20 18 18

   * - Bus
     - Worst flight at SS (budget), ps
     - Least flight at FF (least), ps
     - Wire on M4 to M7
     - Longest repeater span
   * - Host request
     - 408.7 (198.2), H0 7 to H1 7
     - 18.3 (15)
     - 71.1% of 157,998 um
     - 72.0 um
   * - Host reject and credit
     - 423.6 (198.2), H1 7 to H0 7
     - 30.6 (20)
     - 70.2% of 67,404 um
     - 69.1 um
   * - Crossbar request
     - 338.5 (198.2), slice 4 to X0 4
     - 8.5 (15), X0 4 into the crossbar
     - 80.9% of 510,713 um
     - 84.1 um
   * - Crossbar credit and completions
     - 416.5 (198.2), router to X0 1
     - 10.6 (15), X0 7 to slice 7
     - 76.9% of 42,517 um
     - 92.7 um
   * - Configuration bus
     - 310.0 (218.2), station to slice 7
     - 10.0 (15), sequencer to the station
     - 79.5% of 101,031 um
     - 89.6 um
   * - Read data and done
     - 371.2 (238.2), slice 7 to the station
     - 28.9 (15)
     - 74.3% of 12,684 um
     - 79.4 um
   * - Channel links
     - 395.6 (198.2), crossbar to C0 0
     - 8.0 (15), crossbar to C0 1
     - 75.4% of 120,222 um
     - 86.2 um
   * - Core reset
     - 442.7 (277.6), synchronizer to C0 6's stage
     - 24.8 (35), synchronizer to the configuration station's stage
     - 69.8% of 1,087 um
     - 54.8 um

.. list-table:: Misses of the routed check by key, layout of ``3e39fa5``
   :header-rows: 1
   :widths: 60 20

   * - Key in ``signoff/pending``
     - Misses
   * - ``bus_flight_station_SS``
     - 50
   * - ``bus_flight_reset_clear_SS``
     - 24
   * - ``bus_flight_station_FF``
     - 16
   * - ``bus_flight_cfg_fanout_SS``
     - 10
   * - ``bus_flight_read_merge_SS``
     - 8
   * - ``bus_flight_pins_to_h0_SS``
     - 8
   * - ``bus_flight_h0_to_pins_SS``
     - 8
   * - ``bus_flight_pins_to_c0_SS``
     - 8
   * - ``bus_flight_c0_to_router_SS``
     - 8
   * - ``bus_layers``
     - 8
   * - ``bus_flight_slice_reset_FF``
     - 6
   * - ``bus_flight_unit_logic_FF``
     - 5
   * - ``bus_flight_reset_clear_FF``
     - 4
   * - ``bus_flight_c0_to_pins_SS``
     - 3
   * - ``bus_flight_c0_to_router_FF``
     - 2
   * - ``bus_segment_length``
     - 1 (two hops)
   * - Total
     - 169

What holds:

- every station register, reset stages included, and the core reset
  synchronizer lie inside their fences, and H0, H1, X0, C0 and the
  configuration station inside their bands;
- no repeater stands farther than 92.7 um from the next cell of its path,
  well inside the pitch;
- the slice reset hop flies 19.9 to 73.4 ps at SS against 135.0, and the
  synchronizer reaches 17 of the 41 stages within 277.6 ps at SS (49.1 to
  273.6 ps).

What misses, and why:

- Flight at SS. The flow never places the planned repeaters. The repairs
  buffer the spine with small buffers and stop once slack is positive, so a
  station hop takes far longer than the repeated M4 planned. The worst
  station segment, H1 7 to H0 7 on the reject path (423.6 ps), still meets
  setup at sign-off. The routed ``SDFHx1`` also launches later than
  the 51.2 ps planned (70.6 ps from clock to QN on the configuration bus's
  worst path).
- Pins. The zero minimum delay at the host and channel inputs makes the hold
  repair put a chain of buffers behind each input buffer (four on the path
  below), which gives 68.7 to 79.0 ps at FF from the west pins to H0 and
  75.0 to 82.1 ps from the east pins to C0, against the 40 ps planned, and
  213.5 to 219.1 ps at SS from the west pins. A minimum of 40 ps at FF and a
  maximum of 53.5 ps at SS cannot both hold, since the same cells are about
  three times as slow at SS.
- Flight at FF. The crossbar's and the router's output registers and the
  crossbar's queue storage are placed beside the X0 and C0 stations they
  talk to, X0 2, 3 and 7 beside their slices' pins, the sequencer beside
  its station, C0 4 and C0 6 beside their channels' router queues for slice 7,
  and six slices' reset stages beside their ``rst_n`` pins, so 29 hops fly
  8.0 to 14.9 ps at FF against a least of 15. Two of them are C0 into the
  router's queues (10.6 ps from C0 6 and 12.3 ps from C0 4), listed under
  ``bus_flight_c0_to_router_FF``. The synchronizer reaches the stages of
  the configuration station, H1 2, H1 3 and slice 1 in 24.8 to 27.0 ps
  against 35. The hold repair pads to each path's own hold need, not to the
  plan's least, and flat hold at FF passes with +5.1 ps
  (``make flat-timing``).
- Core reset. The release takes 302.7 to 442.7 ps at SS to 24 of the 41
  stages, against 277.6, and longest to the C0 stages (440.9 to 442.7 ps)
  and the completion router's stage (427.4 ps). The recovery check still
  passes at C0 6's stage with 169.3 ps to spare at SS (without derates).
- Layers. Only 69.8 to 80.9% of each bus's wire lies on M4 to M7, against
  85%, because every repair buffer adds two pin accesses on M2 and M3.
- Hop length. The completion router's output registers stay by its queues,
  369.7 um from X0 4 and 315.2 um from X0 5 against 300 um.

These are gaps between the plan and what the flow's repairs built. The
check does not judge slack, which sign-off and the routed checks do. Closing
them needs the spine repeaters placed by the flow at the
planned pitch and cell, which is a change to the layout stages that this
check does not make. The check's log has the worst path of each kind of hop
(``PATH`` lines), for example the west pins into H0 2::

     340.0  789.9 v input external delay
      12.4  802.3 v host_req_data[211] (in)
      48.0  850.3 v input21492/Y (BUFx4_ASAP7_75t_R)
      41.7  892.1 v hold29174/Y (BUFx4_ASAP7_75t_R)
      39.2  931.3 v hold29175/Y (BUFx4_ASAP7_75t_R)
      38.9  970.1 v hold29176/Y (BUFx4_ASAP7_75t_R)
      38.9 1009.0 v hold90833/Y (BUFx4_ASAP7_75t_R)
       0.0 1009.1 v gen_host[2].u_h0.fwd_data_out[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
