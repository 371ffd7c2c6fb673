Waratah-RTU bus plan
====================

Every long bus of the top runs along the spine between the two slice rows,
from the host pins on the west edge to the crossbar and the channel pins in
the east region. It is registered at stations built from ``rtu_bus_station``,
and between stations it is a repeated wire on M4 and M6, with M5 and M7 for
the drops into the slice pins on the slices' north edges. This note gives
each bus's stations, layers and repeater pitch, the budget of every hop, and
the slice port budgets that follow from them. ``scripts/check_bus_plan.tcl``
(``make check-bus-plan``) holds the placed top to it.


Repeated wire
-------------

We measured the repeated-wire delay with ``scripts/wire_delay.tcl``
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

The spine band is the space between the south row's pin edge and the north
row's (200.9 to 261.4 um on the current floorplan). No station may be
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

The sequencer's ``ctl_bucket_shift`` and ``ctl_interleave`` registers feed
the slices directly and sit with the configuration station, so they take
the configuration bus's budget.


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
   :widths: 40 12 48

   * - Ports
     - Share
     - Note
   * - ``rst_n``
     - 0.40
     - stage register beside the pin; recovery and removal
   * - ``req_valid``, ``req_data``, ``req_credit``
     - 0.47, 0.64, 0.65
     -
   * - ``rej_valid``, ``rej_data``, ``rej_credit``
     - 0.62, 0.63, 0.54
     -
   * - ``xreq_valid``, ``xreq_chan``, ``xreq_data``
     - 0.62, 0.59, 0.53
     - ``xreq_data`` limited by the slice's need
   * - ``xcredit_valid``, ``xcredit_chan``
     - 0.62, 0.63
     -
   * - ``cpl0_valid``, ``cpl0_data``, ``cpl1_valid``, ``cpl1_data``
     - 0.58, 0.65, 0.57, 0.65
     -
   * - ``cfg_valid``, ``cfg_op``, ``cfg_all``, ``cfg_slice``
     - 0.51, 0.58, 0.58, 0.62
     -
   * - ``cfg_index``, ``cfg_slot``, ``cfg_raw``, ``cfg_wdata``
     - 0.63, 0.56, 0.60, 0.66
     - ``cfg_wdata`` limited by the slice's need
   * - ``ctl_bucket_shift``, ``ctl_interleave``, ``slice_id``
     - 0.62, 0.56, 0.47
     - ``slice_id`` is tied at the top
   * - ``cfg_done``, ``cfg_rdata_valid``, ``cfg_rdata``
     - 0.61, 0.64, 0.61
     - ``cfg_rdata`` limited by the slice's need
   * - ``stat_clearing``, ``stat_underflow``
     - 0.58, 0.69
     - ``stat_clearing`` has a minimum of -10 ps, since the top's register
       needed 8.8 ps more hold at FF than a zero minimum leaves it

Minimum delays are otherwise zero, since the top's hold repair gives every
hop its minimum flight. The scan ports keep their own share of 0.40, because
they are not timed for setup in the functional mode. Where the two sides'
needs together exceed the period, the slice keeps its 10 ps and the top's
side stays short: on the layout of ``2cb9802`` that is 13 port groups on the
top's side (up to 58.9 ps on ``cfg_rdata``) and two on the slice's
(``cpl0_data`` 11.0 ps, ``req_data`` 0.4 ps), with positive flat slack at
every pin (``doc/integration.rst``, port budgets; listed as
``flat_timing_budgets``).


Check on the placed top
-----------------------

``scripts/check_bus_plan.tcl`` reads the placed DEF with the kit's LEFs and
the slice's abstract, finds each station's registers by instance name and
checks that:

- every H0 register lies within 30 um of the west edge and every C0 register
  within 40 um of the east edge;
- every H1, X0 and configuration station register lies in the spine band;
- no hop listed under Buses is longer than 300 um between centroids, or
  400 um from C0 to the completion router's queues.

It also counts the buffers and inverters that follow the station and slice
outputs. ``make check-bus-plan-fault`` moves one configuration station
register out of the spine in a copy of the DEF and passes only when the
check fails on it.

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

.. list-table:: Station regions on the current floorplan (um)
   :header-rows: 1
   :widths: 24 34 28 14

   * - Region
     - Cells
     - Box
     - Flop fill
   * - ``host_input``
     - every ``u_h0`` (744 flops)
     - 2.16 to 28.13, 203.04 to 259.20
     - 19%
   * - ``channel_output``
     - every ``u_c0`` (744 flops)
     - 564.79 to 598.75, 42.39 to 460.08
     - 2%
   * - ``configuration``
     - ``u_cfg_station`` (198 flops)
     - 233.06 to 246.46, 220.32 to 241.92
     - 25%
   * - ``host_spine_2``, ``_3``
     - ``u_h1`` of slices 2 and 3
     - 225.02 to 237.65 and 241.87 to 254.50, 203.04 to 213.84
     - 25%
   * - ``host_spine_6``, ``_7``
     - ``u_h1`` of slices 6 and 7
     - as above, 248.40 to 259.20
     - 25%
   * - ``cross_0`` to ``cross_3``
     - ``u_x0`` of slices 0 to 3
     - 270.43, 288.04, 309.53 and 430.49 (each 13.3 wide), 203.04 to 213.84
     - 25%
   * - ``cross_4`` to ``cross_7``
     - ``u_x0`` of slices 4 to 7
     - as above, 248.40 to 259.20
     - 25%

The host band is 26 um wide and the channel band 34 um, inside the 30 um
and 40 um of the plan. The host and configuration stations stand about the
channel between columns 1 and 2. Each crossbar station stands over its own
slice's pins, except that those of columns 0 and 1 stand no more than
200 um west of the east region, so that their hop into the crossbar queues
keeps within 300 um with room for the spread of the queues.

The completion router holds no station, and its queues stay where the
placer puts them, near x = 250 um. Only the flops of the flat netlist keep
their hierarchical names, so a fence around the router holds its registers
and leaves its gates outside. Two such fences were tried, and both broke
timing:

.. list-table:: Fences tried for the completion router (placed, SS)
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

Without a fence, C0 lies 325 to 380 um from the router's queues, so we
allow 400 um on that hop. The budget above shows 282.6 ps of setup margin
at that length, which holds the router's write decode.


Results
~~~~~~~

.. list-table:: Check before and after the station regions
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
