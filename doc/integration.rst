Integration notes
=================

Waratah-RTU is delivered as one hard block, ``rtu_top``, with the eight
slices placed inside it as instances of the hardened ``rtu_slice``. These
notes cover what the chip around it must provide and how to take the block.
Port-level rules are stated in ``doc/interface.rst`` and sizes in
``doc/spec.rst``.

The layouts described here are those of commit ``3e39fa5``, which holds ten
descriptors per bucket, as release 1.1 (``6c9c8e6``) did. Release 1.0
(``b0b5a21``) held twelve, and its slices and die were wider. The slice's
layout is that of ``2b5fd3e`` byte for byte. The top is the routed top of
``2b5fd3e`` with the crossbar's matcher change applied to it as an ECO (see
`Hand-off views`_). Both levels are signed off (SIGNOFF
PASS, slice 28 checks and the ECO's top 30, in whole runs with ``--record``
in the working build of ``3e39fa5``). The latency from a host pin to a channel pin is 17 cycles
without contention (bound 20), measured on the RTL and on the routed
netlists of ``3e39fa5``. Every figure below names the run that made it.
Figures that rest on the SRAMs' typical-only timing views or on their
estimated power are marked as estimates, because the kit's ``fakeram``
macros have no slow or fast view and no measured power. The rest of what is
open is listed in ``signoff/pending`` and in the README.

The views are rebuilt with the layouts: ``make handoff`` writes every file
of the hand-off from the routed databases of the build it runs in, and none
of them is kept in the repository (see `Hand-off views`_).


Outline and pins
----------------

The block is a rectangle of 582.768 x 462.240 um (269,379 um2, 1.26 wide to
1 tall), with its origin at the southwest corner. The eight slices, each
105.84 x 198.72 um with nine SRAMs (72 in the block), stand in two rows of
four with 8.64 um channels between them: the south row at y = 2.160 um
(R0), the north row mirrored at y = 261.360 um (MX), the columns at
x = 2.160, 116.640, 231.120 and 345.600 um. The east region (x = 451.440 to
580.608 um, 129.17 um wide) lies between the slices and the east edge.
Signal pins are on M4 and M6 on the west and east edges and on M5 on the
north edge. The south edge
has no pin. Positions below are the pin centres along the edge in the
block's abstract (``rtu_top.lef`` from ``make handoff`` on the layout of
``3e39fa5``).

.. list-table::
   :header-rows: 1
   :widths: 10 36 14 40

   * - Edge
     - Pins
     - Layers
     - Span along the edge (um)
   * - West
     - ``host_req_valid``, ``host_req_data``, ``host_req_credit``,
       ``host_rej_valid``, ``host_rej_data``, ``host_rej_credit``
       (992 pins)
     - M4, M6
     - y = 203.1 to 259.1, the spine's height
   * - West
     - ``clk`` at y = 231.8 on M6, ``rst_n`` at y = 232.2 on M4
     - M4, M6
     -
   * - East
     - ``chan_req_valid``, ``chan_req_data``, ``chan_req_credit``
       (720 pins)
     - M4, M6
     - y = 149.2 to 314.3
   * - East
     - ``chan_cpl_valid``, ``chan_cpl_data``, ``chan_cpl_credit``
       (208 pins)
     - M4, M6
     - y = 42.3 to 460.2, above the keep-out
   * - North
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``, ``mgmt_clk``, ``mgmt_rst_n``
     - M5
     - x = 214.9 to 229.5, over slice 5 and the channel between slices 5
       and 6
   * - North
     - ``scan_in``, ``scan_out`` (36 each), ``scan_en``, ``test_mode``
     - M5
     - x = 2.0 to 580.6
   * - South
     - none
     -
     -

A credit pin sits beside the link that it belongs to. The supply pins are
the M9 straps (see `Power`_). The abstract closes M1 to M9 over the whole
outline, so the chip routes nothing across the block and reaches it only at
its pins and its M9 straps.


Keep-out
--------

A 40 x 40 um area at the southeast corner (x = 542.768 to 582.768 um,
y = 0 to 40 um) is left to the die's process monitor and fuse bank. The block
places no cell there, its rows stop short of it, and the floorplan puts a
placement blockage and routing obstructions on M1 to M7 over it. In the
routed top of ``3e39fa5`` no supply or signal shape on M1 to M7 enters it
(the M7 straps above it start at y = 40.072 um on VSS and 41.840 um on
VDD). The M8 and M9 straps pass
over it. The chip's own wiring to the monitor and fuse bank must therefore
stay on M7 and below, and reach them from the south or the east, since the
block's abstract is closed above.


Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use
   * - M1, M2
     - Cell rails, both levels
   * - M2 to M6
     - Signal routing inside a slice, which closes M1 to M6 over its outline
   * - M2 to M7
     - Signal routing of the top, over the slices on M7 only
   * - M5, M6, M7
     - Supply straps of the top and the slices
   * - M8, M9
     - Supply only, over the whole die, the keep-out included


Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Its supply pins
are the M9 straps: 2 um wide, a ``VDD`` and ``VSS`` pair every 7.2 um, running
north to south over the whole die (80 ``VDD`` and 81 ``VSS`` straps in the
abstract of ``3e39fa5``). The straps of each
level are these (``flow/rtu_top.pdn.tcl``, ``flow/rtu_slice.pdn.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Layer
     - Width, pair pitch
     - Level
     - Note
   * - M1, M2
     - 0.018 um, 0.54 um
     - both
     - Rails on the cell rows
   * - M5
     - 0.12 um, 4.32 um
     - both
     - Cross the SRAMs' M4 supply bars in the slice
   * - M6
     - 0.288 um, 4.32 um
     - both
     - The slice's supply pins, crossed by the top's M7
   * - M7
     - 0.544 um, 10.8 um
     - top
     - Stop at the keep-out
   * - M8, M9
     - 2.0 um, 7.2 um
     - top
     - The densest mesh the kit's rules allow. M9 is the bump layer

The static IR-drop budget of 3% of the supply per rail is split between the
levels, because their drops add: 0.7% (4.4 mV at 0.63 V) inside a slice, from
its M6 pins down, and 2.3% (14.5 mV) in the top, from the bumps to the slice
pins and the top's own cells. The chip's share, from its supply to the bumps,
is outside these figures.

The top's drop is computed from a bump model rather than from whole straps.
Each rail has a 16 um pad every 50 um in x and y, the two rails offset by
half a pitch, which gives 108 ``VDD`` and 99 ``VSS`` bumps on this outline.
A pad feeds the M9 straps of its rail that lie under it, at its centre and 6 um to either side along each
strap. ``scripts/bump_sources.py`` writes these feed points from the top's
routed DEF into ``signoff/rtu_top.bumps.toml`` (756 points on ``VDD`` and
702 on ``VSS`` for the top of ``3e39fa5``), which
the top's sign-off configuration includes, and ``make check-bumps`` holds the
committed file to the build. The chip's bump sites must be at least this
dense for the figures below to hold: with the pads fed as whole straps, or
sparser, the top's share would be exceeded. The real sites replace the model
at integration.

.. list-table:: Static IR drop (estimates: SRAM power is the specification's 1.5 and 1.0 mW a macro)
   :header-rows: 1
   :widths: 20 30 20 30

   * - Level
     - Drop
     - Limit
     - Run
   * - ``rtu_slice``
     - 0.311% on VDD, 0.489% on VSS at 54.53 mW
     - 0.7%
     - slice sign-off on ``3e39fa5``
   * - ``rtu_top``
     - 1.66% on VDD (11.6 mV), 1.56% on VSS (10.9 mV) at 479.4 mW
     - 2.3%
     - top sign-off (``signoff/rtu_top_eco.toml``) on ``3e39fa5``

The power is that of the sign-off workload at TT, each slice counted with
its own run's 54.53 mW.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - Clock pin
     - Period
     - Edge
     - Reaches
   * - ``clk``
     - 680 ps
     - west
     - Every core register of the top and, through each slice's ``clk``
       pin, the slices
   * - ``mgmt_clk``
     - 4 ns
     - north
     - The bridge's management side only
   * - both, shift
     - 5 ns
     - as above
     - Each from its own pin, with ``scan_en`` and ``test_mode`` at 1

The two clocks are asynchronous to each other, and the only crossings are
inside the configuration bridge. The chip must balance its own tree against
the block's insertion. The table gives the mean arrival at the registers of
each level from the flat runs of ``scripts/flat_timing.tcl`` (``make
flat-timing``) on the layouts of ``3e39fa5``, and the slice view's clock
tree path arcs (``cell_rise``) at the smallest input transition. The flat
runs cover SS and FF only, so the table has no TT figure from them. The
slice's figures, and the top's arrivals that pass through the slices, rest
on typical-only SRAM views and are estimates.

.. list-table:: Clock insertion, layout of ``3e39fa5`` (ps)
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Pin
     - SS
     - TT
     - FF
     - What
   * - ``rtu_top`` ``clk``
     - 440.1
     - not run
     - 289.9
     - Mean arrival at the top's 44,669 registers (earliest 427.0 and
       277.6, latest 478.8 and 305.7)
   * - ``u_slice_0`` to ``_7`` registers
     - 424.8 to 439.2
     - not run
     - 283.2 to 291.1
     - Mean arrival at each slice's 8,392 registers, from the top's pin
   * - ``rtu_slice`` ``clk``
     - 156.1 to 188.0
     - 121.8 to 145.6
     - 101.5 to 123.0
     - The slice view's ``min_clock_tree_path`` and
       ``max_clock_tree_path``
   * - ``rtu_slice`` ``clk``
     - 203.6
     - 157.6
     - 133.9
     - Latest register of the slice, from its pin (the view's
       ``max_clock_tree_path`` plus the shift below)

The slice view's ``max_clock_tree_path`` is not the latest register but the
mean arrival at the slice's registers (188.0 ps at SS), because the top's tree
builder balances a block's clock pin by that arc. ``flow/views.tcl`` rewrites
it to 15.6 ps (rise) and 19.7 ps (fall) below the latest register at SS, 12.0
and 14.7 at TT, and 10.9 and 12.5 at FF (``views_*.log`` of the slice of
``3e39fa5``). A tool that reads the arc as the slice's latest insertion must
add those figures; the delay and check arcs of the view are as extracted and
carry the real clock paths. The same logs give the slice's 460 port
registers clocked within 0.2 ps of the mean of its registers at every
corner.

The top's tree has two parts below one root buffer at the ``clk`` pin: the
tree builder's tree to the top's registers and clock gates, and a trunk of
its own to the eight slice pins (``flow/rtu_top.clock.tcl``), timed so that
the pins are reached the slice's mean insertion before the top's registers.
Both are balanced again on the routed wires: the leaves of the registers
across the top's ports and the slice pins get delay stages on the global
routes, and the trunk is trimmed on extracted wires (``doc/spec.rst``,
section Clocking). Inside the block, skew over all core registers of both
levels is 64.4 ps at SS and 29.7 ps at FF (limit 120 ps). The gap between a
slice's port registers and the top's registers across the same pin is at
most 21.1 ps at SS and 19.4 ps at FF (plan 30 ps).

Each slice's SRAM clock pins are on branches of their own, 30 ps ahead of
the slice's register mean at SS by plan (bucket banks 26.6 to 28.1 ps and
range and bitmap banks 24.7 to 26.3 ps ahead, ``make sram-offset`` on the
layout of ``3e39fa5``).


Resets
------

* ``rst_n`` enters on the west edge and ``mgmt_rst_n`` on the north edge.
  Both are asynchronous and active low.
* ``rst_n`` must also reset every host port and memory channel attached to
  the unit. Both ends of every link then restart together, and transfers in
  flight are abandoned. A partner that stays up through a core reset can
  overflow the unit's queues or wait forever for credits.
* A link partner that receives (a host for rejects, a channel for requests)
  sends its initial credits no earlier than the delay stated in
  interface.rst, and never grants more than the maximum stated there.
* The unit's own initial credits come later. Completion credits start shortly
  after reset, while host request credits wait until every table has been
  cleared, which takes several hundred cycles.
* The register port master must be reset by ``mgmt_rst_n`` and hold
  ``cfg_req`` low while it is low.
* Each reset has a minimum low time, given in interface.rst, and both clocks
  must run while it is low, because the flops use a synchronous reset
  behind each level's reset synchronizer.
* A core reset alone leaves the register port answering, and a management
  reset alone leaves lookups running.

Inside the block, ``rst_n`` reaches only the top's core reset synchronizer,
which stands with the configuration station in the middle of the spine. Its
output clears a stage register in every unit of the top and one beside each
slice's ``rst_n`` pin, and the slice synchronizes it again. An assertion
passes through the clears without a clock; the top's units leave reset three
``clk`` cycles after ``rst_n`` rises and the slices' logic five. The top's
constraints bound the pin's wire to its synchronizer to one period of its
clock and check no removal, since the assertion is asynchronous; every path
beyond a synchronizer starts at a register and is timed as data, and a
slice's ``rst_n`` has a port budget like its other ports.


Test
----

``scan_en`` and ``test_mode`` are 0 in functional operation and are held by
case analysis in the functional constraints. In shift mode both are 1 and
both clocks run at 5 ns from their own pins. ``test_mode`` opens every clock
gate. The reset synchronizers have no test bypass, so the tester holds
``rst_n`` and ``mgmt_rst_n`` high for at least six clocks before it shifts,
and the resets then stay released.

.. list-table:: Scan chains in the routed layouts of ``3e39fa5`` (scan report of the slice's flow and of the top's ECO)
   :header-rows: 1
   :widths: 20 16 64

   * - Chains
     - Clock
     - Length
   * - 0, 1, 2
     - ``clk``
     - 14,981, 14,821 and 14,820 flops of the top's own logic (chain 0
       holds the 224 accept order bits that the ECO adds in place of the
       64 accept pointer registers)
   * - 3
     - ``mgmt_clk``
     - 137 flops of the bridge's management side
   * - 4 + 4k + j
     - ``clk``
     - chain j of slice k, 2,098 flops for j = 0, 1 and 2,097 for j = 2, 3

The 14 synchronizer flops and 41 reset stages of the top, and the two synchronizer
flops of each slice, are on no chain.
No chain crosses between the clocks, so none needs a lockup latch. The top's
chains set the shift time: 14,981 cycles at 5 ns, 74.9 us a load. ``scan_en``
reaches every scan flop through a buffer tree (three levels and 1,941 cells
in the top, two and 365 in each slice). The shift through every chain of both
routed netlists (``make scan-shift`` in the working build of ``3e39fa5``)
passed: 4 chains in 2,162 shifts and 36 chains in 15,045.


Port budgets
------------

The input and output budgets in the port table of interface.rst are the part
of each period that belongs to the chip outside the unit, counted from the
mean clock arrival at the top's registers. The partner logic and the chip's
wiring to each pin must fit within them at SS, and every minimum delay is
zero. The register port budget is on ``mgmt_clk``. The top's own routed
timing on the layout of ``3e39fa5`` meets every port budget (setup +18.1 ps,
hold +6.8 ps in the finishing stage of the ECO).

The slice ports are internal. Each takes a share of the period outside the
slice, derived from what the top and the slice need at that pin in the flat
runs (``doc/bus_plan.rst``, slice port budgets), and the slice's functional
constraints apply exactly that share at every port (``make
check-port-shares``). The table below is the output of
``scripts/port_budgets.py`` on the flat runs of the layouts of ``3e39fa5``,
as ``make handoff`` wrote it to ``rtu_slice.budgets.txt``: every slice port
with its budget, its flat slack, and the slack split at the budget point
into the top's margin and the slice's margin, worst over the eight slices,
at SS for setup and at FF for hold. Flat slack is positive at every slice
pin, and every hold margin is. At four port groups the top's side misses
its setup share, by 49.0 ps on ``xreq_data``, 19.8 ps on ``cfg_done``,
17.1 ps on ``cfg_rdata`` and 11.4 ps on ``xreq_chan``. The slice's side
misses its share by 1.1 ps at
``req_data`` and meets it at every other port, by 2.4 ps at the least
(``cpl1_data``). The top is laid out against the slice's timing views, in
which the slice's side takes less than its share, so the top's repairs stop
once its own slack is positive rather than at the share. This is listed as
``flat_timing_budgets``, with the three attempts made
(``runs/closure_reset_budgets.rst``, ``runs/cfg_stations.rst``).

::

                                 |  budget         |    setup    at SS          |     hold    at FF          |
   port                 dir bits |     top   slice |    slack      top    slice |    slack      top    slice | worst pin at SS; at FF
   cfg_all              inp    1 |   394.4   285.6 |    133.4     47.2     74.9 |     87.4     60.6     22.8 | u_slice_7/cfg_all; u_slice_5/cfg_all
   cfg_done             out    1 |   414.8   265.2 |     29.5    -19.8     40.2 |     72.9     23.3     46.0 | u_slice_3/cfg_done; u_slice_5/cfg_done
   cfg_index[*]         inp    8 |   428.4   251.6 |     96.8     67.7     11.5 |     86.5     49.7     26.6 | u_slice_7/cfg_index[2]; u_slice_1/cfg_index[2]
   cfg_op[*]            inp    4 |   394.4   285.6 |     93.2     48.3     35.0 |    101.2     62.1     32.8 | u_slice_7/cfg_op[1]; u_slice_1/cfg_op[0]
   cfg_raw              inp    1 |   408.0   272.0 |    127.9     66.3     55.9 |     99.0     66.3     26.0 | u_slice_7/cfg_raw; u_slice_1/cfg_raw
   cfg_rdata[*]         out   32 |   414.8   265.2 |     27.7    -17.1     13.4 |     70.2     16.1     44.4 | u_slice_3/cfg_rdata[26]; u_slice_1/cfg_rdata[21]
   cfg_rdata_valid      out    1 |   435.2   244.8 |     51.1     18.3     20.7 |     88.8     40.9     46.5 | u_slice_3/cfg_rdata_valid; u_slice_5/cfg_rdata_valid
   cfg_slice[*]         inp    3 |   421.6   258.4 |    107.6     48.9     45.4 |     80.3     54.6     21.2 | u_slice_7/cfg_slice[2]; u_slice_1/cfg_slice[0]
   cfg_slot[*]          inp    4 |   380.8   299.2 |    115.4     66.0     37.1 |    101.0     57.0     40.0 | u_slice_3/cfg_slot[1]; u_slice_5/cfg_slot[1]
   cfg_valid            inp    1 |   346.8   333.2 |     99.4     29.0     70.4 |     95.5     56.9     36.2 | u_slice_7/cfg_valid; u_slice_1/cfg_valid
   cfg_wdata[*]         inp  128 |   448.8   231.2 |     71.5     23.7      8.3 |     72.0     48.1     14.7 | u_slice_7/cfg_wdata[40]; u_slice_5/cfg_wdata[76]
   cpl0_data[*]         inp    5 |   442.0   238.0 |    116.7     77.3     20.6 |     64.2     43.2     17.0 | u_slice_0/cpl0_data[3]; u_slice_3/cpl0_data[1]
   cpl0_valid           inp    1 |   394.4   285.6 |    115.4     29.4     86.0 |     73.9     55.4     16.2 | u_slice_0/cpl0_valid; u_slice_7/cpl0_valid
   cpl1_data[*]         inp    5 |   442.0   238.0 |    112.7     75.0      2.4 |     74.2     51.2     17.1 | u_slice_0/cpl1_data[0]; u_slice_2/cpl1_data[3]
   cpl1_valid           inp    1 |   387.6   292.4 |    123.8     30.2     89.5 |     72.9     54.2     16.7 | u_slice_4/cpl1_valid; u_slice_3/cpl1_valid
   ctl_bucket_shift[*]  inp    6 |   421.6   258.4 |    108.0     58.7     22.2 |     76.2     49.4     19.3 | u_slice_7/ctl_bucket_shift[1]; u_slice_1/ctl_bucket_shift[5]
   ctl_interleave[*]    inp    6 |   380.8   299.2 |    113.0      5.1     81.4 |     62.1     38.0     17.1 | u_slice_3/ctl_interleave[4]; u_slice_1/ctl_interleave[3]
   rej_credit           inp    1 |   367.2   312.8 |    128.1     52.5     69.7 |     79.8     41.1     35.0 | u_slice_3/rej_credit; u_slice_0/rej_credit
   rej_data[*]          out   24 |   428.4   251.6 |     57.9     12.6     34.1 |     54.0     17.8     28.6 | u_slice_3/rej_data[6]; u_slice_2/rej_data[4]
   rej_valid            out    1 |   421.6   258.4 |     87.2     70.3     16.8 |     94.3     40.6     52.8 | u_slice_7/rej_valid; u_slice_2/rej_valid
   req_credit           out    1 |   442.0   238.0 |    105.2     73.3     26.0 |     69.4     26.0     40.4 | u_slice_7/req_credit; u_slice_6/req_credit
   req_data[*]          inp   96 |   435.2   244.8 |     93.6     41.9     -1.1 |     61.8     38.7     17.5 | u_slice_5/req_data[50] (no load: 248); u_slice_0/req_data[58] (no load: 248)
   req_valid            inp    1 |   319.6   360.4 |    110.6     23.2     75.1 |     88.4     42.6     42.8 | u_slice_7/req_valid; u_slice_0/req_valid
   rst_n                inp    1 |   272.0   408.0 |    313.0     97.5    211.1 |     40.9     20.6     20.2 | u_slice_0/rst_n; u_slice_5/rst_n
   scan_en              inp    1 |       -       - |        -        -        - |        -        -        - | (constant: 8)
   scan_in[*]           inp    4 |   272.0   408.0 |        -        -        - |     90.7     58.9     14.9 | (false path: 32); u_slice_5/scan_in[3]
   scan_out[*]          out    4 |   272.0   408.0 |        -        -        - |    160.4     90.9     42.8 | (false path: 32); u_slice_6/scan_out[3]
   slice_id[*]          inp    3 |   319.6   360.4 |        -        -        - |        -        -        - | (constant: 24)
   stat_clearing        out    1 |   394.4   285.6 |    103.0     49.6     47.7 |     74.9     27.5     43.8 | u_slice_7/stat_clearing; u_slice_5/stat_clearing
   stat_underflow       out    1 |   469.2   210.8 |    195.1    172.9     17.3 |     79.1     39.5     35.9 | u_slice_3/stat_underflow; u_slice_6/stat_underflow
   test_mode            inp    1 |       -       - |        -        -        - |        -        -        - | (constant: 8)
   xcredit_chan[*]      inp    3 |   428.4   251.6 |    126.7     60.2     47.8 |     51.8     33.3     16.1 | u_slice_4/xcredit_chan[2]; u_slice_7/xcredit_chan[1]
   xcredit_valid        inp    1 |   421.6   258.4 |    117.1     74.6     31.4 |     61.2     32.1     26.5 | u_slice_4/xcredit_valid; u_slice_2/xcredit_valid
   xreq_chan[*]         out    3 |   401.2   278.8 |     57.1    -11.4     60.7 |     70.3     30.5     34.1 | u_slice_4/xreq_chan[1]; u_slice_2/xreq_chan[0]
   xreq_data[*]         out   88 |   360.4   319.6 |     42.2    -49.0     58.0 |     64.1     18.1     28.5 | u_slice_4/xreq_data[17] (no load: 80); u_slice_1/xreq_data[43] (no load: 80)
   xreq_valid           out    1 |   421.6   258.4 |     76.7     40.2     33.9 |     75.6     28.8     44.5 | u_slice_4/xreq_valid; u_slice_2/xreq_valid


Flat timing
-----------

``make flat-timing`` times both levels as one design: the routed netlists of
the top and the slice, the top's SPEF and the slice's SPEF read into each of
the eight instances, the kit's NLDM libraries at SS (setup) and FF (hold),
the top's functional constraints with the mean-arrival port delays taken
over both levels, and the slice's derates on its SRAM views. On the layouts
of ``3e39fa5`` it gives setup +10.0 ps at SS and hold +5.1 ps at FF over both
levels, and a core skew of 64.4 ps at SS and 29.7 ps at FF (limit 120 ps).

It leaves out the shift mode, the ``mgmt_clk`` domain beyond its bounded
crossings, the typical corner, and any effect of IR drop or crosstalk on
delay. The SRAM views are typical only, derated by 10% at every corner, so
every figure through an SRAM is an estimate.


Register port
-------------

The register port is a four-phase request and acknowledge handshake with
16-bit byte addresses and 32-bit data on ``mgmt_clk``. There is one master.
It holds address, data and write enable from raising ``cfg_req`` until it
sees ``cfg_ack``, and waits for ``cfg_ack`` to fall before the next access.
Software should read MGMT_STATUS after any core reset and clear its sticky
bits.


Hand-off views
--------------

``make handoff`` writes every view from the routed databases of the build
(the slice and the top of the matcher ECO, see below), from a clean checkout
once the layouts are built, into ``build/handoff/``
with a manifest (``MANIFEST.txt``) that gives each file's size, checksum and
the script that wrote it, and the checksums of the two routed databases.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content and use
   * - ``rtu_top.gds``
     - The layout for tape-out: the top's routed DEF merged with the kit's
       cell layouts and the slice's GDS. The SRAM macros are empty cells
       (the kit has no layout for them) and must be replaced by the real
       macros' layouts, cell for cell.
   * - ``rtu_top.def``
     - The routed top with its placement, wires and supply straps, for the
       chip's floorplan, bump planning and a chip-level drop analysis
   * - ``rtu_top.v``, ``rtu_slice.v``
     - Routed netlists. The top instantiates ``rtu_slice`` eight times, so
       both are read together for gate-level simulation, equivalence and
       flat timing. The top's netlist implements the RTL as patched by
       ``eco/matcher`` (``build/eco_src``), not ``rtl/`` itself. Neither
       netlist contains an SLVT register.
   * - ``rtu_top.spef``, ``rtu_slice.spef``
     - Extracted parasitics of each level. The kit has one RC corner, so one
       file serves SS, TT and FF. The slice's file is read once into each
       instance (``read_spef -path u_slice_k``), as ``scripts/flat_timing.tcl``
       does.
   * - ``rtu_top.lef``
     - Abstract of the block: outline, signal pins, M9 supply straps, and
       M1 to M9 closed, for placing and routing the chip
   * - ``rtu_top_SS.lib``, ``_TT``, ``_FF``
     - Timing models of the block on its routed tree and extracted wires, a
       corner a session, with clock tree path arcs, for chip timing without
       the block's netlist
   * - ``rtu_slice.lef``, ``rtu_slice_SS.lib``, ``_TT``, ``_FF``
     - The slice's abstract (pins on M5 along its north edge, M1 to M6
       closed) and timing models with clock tree path arcs, which the top's
       build reads. They are handed over for an ECO of the top and for the
       slice budgets. The slice's Liberty rests on typical-only SRAM views,
       so its arcs are estimates.
   * - ``rtu_top.func.sdc``, ``rtu_top.shift.sdc``,
       ``rtu_slice.func.sdc``, ``rtu_slice.shift.sdc``
     - The constraints of each level and mode, resolved (see below), for
       timing the block alone with its netlist and SPEF, and as the record of
       its port budgets
   * - ``rtu_slice.budgets.txt``
     - Every slice port with its budget and the margins on the top's and the
       slice's side, with the verdicts of the flat runs
   * - ``bus_plan.rst``, ``rtu_top.bus_plan_check.txt``
     - The bus plan, and the routed top held to it: stations in their
       fences, hop lengths, layers, repeater spacing and each segment's
       extracted flight at SS and FF, with the listed misses

The top that is handed off is that of the matcher ECO (``build/rtu_top_eco``,
built by ``make route-top-eco``), and ``make handoff`` takes it. The ECO
starts from the finished database of the frozen top (``build/rtu_top``, the
layout of ``2b5fd3e``), which ``make`` still rebuilds byte for byte from the
unchanged RTL and flow. ``make`` applies the matcher change in
``eco/matcher`` to a copy of the RTL (``build/eco_src``) and synthesizes it.
The ECO takes from that netlist the next-state logic of the matching path's
528 registers (the held first iteration, the final match and the credit
returns, the grant pointers and 224 new accept order bits), and retires the
64 accept pointer registers from their scan chains. It removes the old logic
(2,920 cells), adds the new (3,800 cells) with two new clock leaf buffers for
each slice's order bits, and places it again together with the matcher's own
combinational cells in their region (4,076 cells), with every other cell
fixed, then sizes and buffers those cells on estimated wires and routes
them. After routing, late gates are swapped to SLVT, the routed repair runs,
and the watched paths (into the slices, the stations, the registers that
these feed and the reset stages) whose slack or flight the patch worsened
are restored. The finishing stage then writes ``build/rtu_top_eco/final.*``. The
SLVT start registers of the routed ECO stage of ``c70e030`` are not part of
this build. The top is signed off with ``signoff/rtu_top_eco.toml``, which
has a ``[frozen]`` table.

The source constraints take their port delays from a helper of the sign-off
installation, which refers each delay to the clock arrival at the register
nearest the mean. ``flow/handoff_sdc.tcl`` reads each mode's constraints on
the routed database with both sign-off corners loaded and writes them out
with each port delay as a number: the budget plus that register's clock
arrival as the check takes it, at SS for the maximum delays and at FF for
the minimum. The file sources nothing and names no corner's library. A
second session reads it back and fails on a message, a ``source`` line, a
reference pin left over, an endpoint that the source constrained and it
does not, or a port path that it times better than the source does
(``make handoff-sdc-fault`` sees that check fail on a copy with a ``source``
line). A number cannot carry the credit that the timer gives the common part
of the reference register's clock path, so output paths read tighter than in
sign-off, inputs the same. On the layouts of ``3e39fa5`` (the read-back of
``make handoff``):

.. list-table:: Worst port slack, source constraints against the resolved file (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level and mode
     - Inputs, setup SS
     - Outputs, setup SS
     - Inputs, hold FF
     - Outputs, hold FF
   * - ``rtu_top`` func
     - 18.1, 18.1
     - 28.1, 12.6
     - 16.0, 16.0
     - 26.6, 10.0
   * - ``rtu_slice`` func
     - 13.4, 13.4
     - 27.3, 18.1
     - 9.7, 9.7
     - 35.0, 29.1

The top's outputs therefore read 15.5 ps tighter at SS on the resolved file
than on the source constraints, and meet setup on it with 12.6 ps in hand.
The chip should take the source constraints' result for the block, and the
resolved file's budgets for its own side.


What was not checked
--------------------

* The GDS has not been checked against the chip's rules or with real SRAM
  layouts, and the top's DRC in sign-off ran on 555 of
  its 2,773 windows.
* The bump model is ours. No drop has been computed with the chip's own bump
  sites or package.
* The resolved constraints were read back in the same tools that wrote them,
  not in the chip's timer.
* The SRAM timing and power are the kit's typical-only estimates.
