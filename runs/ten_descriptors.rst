Ten descriptors per bucket: floorplans and closure
==================================================

Release 1.1 builds the unit at the plan's ten descriptors per bucket (``runs/sizing.rst``): five bucket
banks a slice and 72 SRAMs. This record follows the layouts from the first build at ten to the layout of
``6c9c8e6``, which ``make signoff`` then built again from a clean clone (``runs/release_1.1.rst``).
Every build here is the working build at eight threads; the flow figures are the finishing stage's
(``reports/final_summary.txt``) and the flat figures ``make flat-timing`` on the same build.

Slice
-----

The bank placement follows the data flow. The request enters at the north pins, the bucket index goes
to all five banks at once (S2), the 1,280-bit row fans out into ten descriptor checkers and comparators
between the bank columns (S3 to S5), the hit select takes the lowest matching slot (S6), and the hit's
range number reads the range and bitmap banks along the north edge (S7), beside the translate logic and
the pins. The west column keeps three banks, mirrored to face inward, and the east column takes two.
The height is that of three stacked banks and the north band, as at twelve, so the slice rows of the top
do not move; the slot that the sixth bank took in the east column, under the east range and bitmap pair,
now holds the hit select and translate logic beside the tables that they read. Bank ``k`` holds slots
``2k`` and ``2k+1``, so checkers 0 to 5 face the west column and 6 to 9 the east one.

The width comes from the cell area at the planned 56% before placement, as at twelve: 101.41 um of core
for 5,110 um2 of cells (scan twins counted) and 10,589 um2 of macros, set at 101.52 um on the site grid.
The outline is 105.84 x 198.72 um (21,033 um2), and the pins keep the north edge and their order.

The fan-out is the slice's hardest placement. Its worst paths at SS on the routed slice of ``6c9c8e6`` go
from a bank's row capture into a checker's syndrome (``reports/final_paths_SS.txt``)::

    u_bucket_bank.g_bank[1].captured[219]  ->  g_desc[3].u_desc_check.syndrome_zero   +11.5 ps
    u_bucket_bank.g_bank[0].captured[86]   ->  g_desc[0].u_desc_check.syndrome_zero   +15.1 ps

The placed checkers' centres lie 18 to 116 um from the north edge (``checker_k_um`` in
``reports/placed_summary.txt``), beside the bank that feeds them. Routed, utilization is 62.9% (``make
final-figures``), within the check's 0.02 of 63%.

The slice now also runs the port clock step on its global routes (``flow/port_clocks.tcl``, below): its
port registers came 3.1 ps before its registers' mean, and 1.7 ps before it with stages on the early
leaves (``flow/views.tcl`` writes the figure into the slice's views). Slice setup +11.5 ps at SS and
hold +8.1 ps at FF in the flow.

Top
---

The die follows from the slices as before: two rows of four about the 60.48 um spine, the north row
mirrored, 8.64 um channels. At the plan's 1.3 to 1 the die was 600.91 x 462.24 um and the east region
147.3 um wide, and the routed top missed setup by 24.4 ps on the crossbar's output path, from the match
registers through each channel's multiplexer to ``chan_data``::

    u_xbar.final_match[59]  (344, 255)  ->  multiplexer (294, 250)  ->  u_xbar.chan_data[287]  (455, 336)
    -24.40 ps, five repair buffers on the last leg

The crossbar is not fenced, and its queues stand beside their X0 stations in the spine; the wider east
region pulled the output registers east and north, away from the multiplexer. At 1.26 to 1 the region
is 129.2 um wide (122.7 at release 1.0), and the same path ended between -10.0 and +13.9 ps as the clock
work below moved the layout. What bounds it is the spread of the queues: the stations of columns 0 and 1
stood 200 um west of the east region, so each channel's multiplexer reached from x = 227 um to the output
register at 365 um. With that reach at 170 um (``x0_reach`` in ``flow/rtu_top.cfg.tcl``) the path meets
setup, and the slices' hops to X0 0 and 1 grow by 30 um. The die is 582.77 x 462.24 um (269,379 um2),
1.26 wide to 1 tall, within the floorplan check's 0.05 of the plan's 1.3.

Clock balance across the boundary
---------------------------------

Four faults of the trunk trim showed at ten descriptors, each in its stage log:

- The root sizing swapped the master of the tree's own first trunk buffer when the trim had put no root
  stage in, and the stage stopped on the kept buffer (``ODB-0368``). Only a stage of the trim's own is
  sized now.
- Aiming each column at the latest column, with no half-stage bound in the first round, put a 23 ps stage
  on two columns 11 ps short, then on the other two, and left the pins 24.7 ps after their target.
- With one aim for all columns, the columns differ by up to half a stage (12 ps), which the slices carry
  across the boundary. Each column's buffer now also takes the size that brings it nearest its aim.
- Flat timing showed that the aim itself is wrong for the boundary: the gap that the specification
  bounds is between the slice's port registers and the top's registers across each pin, and the top's
  registers there spread over 44 ps (crossbar stations late in the spine, the configuration fanout
  early). The slice's ``xreq_valid`` register was its earliest, 10 ps before its mean, and X0 6 came
  22 ps after the top's mean, so slice 6 stood 38.9 ps apart at SS against a plan of 30.

So each column now aims where its slices' port registers stand in the middle of the top's registers
across their pins: the midpoint of those registers' earliest and latest arrival, less the slice's
insertion, plus the offset of the slice's port registers before its mean, which the slice's timing view
gives in a comment. The slice runs the port clock step so that its port registers stand at its mean, and
the step resizes the driver of a late port leaf at the top.

Runs
----

=====================================  ==============  ==============  ==============  ==============
Build                                  Flow setup/hold  Flat setup SS   Core skew SS/FF  Boundary SS/FF
=====================================  ==============  ==============  ==============  ==============
1.3 to 1, first build                  -24.4 / +9.4     not run         not run          not run
1.26 to 1                              ECO stopped      not run         not run          not run
root sizing of own stages only         +13.9 / +7.4     not run         not run          not run
column aim set once                    +10.3 / +8.5     +8.9            104.3 / 72.6     39.8 / 36.4
column buffer sizes                    +10.6 / +9.0     +8.9            103.3 / 71.7     38.9 / 35.4
column aims across the boundary        +10.6 / +9.0     +8.9            103.3 / 71.7     38.9 / 35.4
slice port clocks, late leaves         +9.7 / +7.7      +9.5            80.4 / 64.0      34.9 / 31.1
pins' slew bound 60 ps (rebuilt)       -10.0 / +8.0     -10.0           76.4 / 43.1      22.7 / 23.6
X0 reach 170 um (``c9c1af4``)          +6.8 / +6.6      +6.8            51.0 / 28.2      25.8 / 16.5
rail ends, trunk stage (``6c9c8e6``)   +9.5 / +8.2      +9.5            58.2 / 38.9      26.0 / 20.3
=====================================  ==============  ==============  ==============  ==============

The aims across the boundary changed nothing at first: the columns of slices 2, 3, 6 and 7 stayed 6.6 ps
short of their aims, since a stage would have overshot and a weaker column buffer took the pins' slew
over the bound then in force (the tree's 45 ps). The slice's port step and the late leaves' sizes then
took the boundary to 34.9 ps, and the bound of 60 ps at SS (sign-off's limit is 60 ps at TT) let the
column buffers take BUFx12f, 5 ps from their aims. That build also placed and repaired the top again on
the slice's new views: the builds before it had kept the placement made on older views, because the
placement stages' signatures do not name the views and their floorplan came out the same (the Makefile
now names them for every stage of the top). Its tree came 38 ps longer, and the crossbar path missed by
10 ps until the X0 reach was shortened.

The first sign-off
------------------

``make signoff`` on a clean clone of ``c9c1af4`` passed the top's whole run but for ``levels`` (which needs
the slice's pass), and the slice's run failed on two checks::

    FAIL  gatesim      12 of 24 items passed, 567 s
            fail final/test=latency: fails from seed2: ... bench found errors
    FAIL  ir           1 of 2 items passed, 702 s
            fail drop/VDD: 0.78471 % (at most 0.7), 5.49 mV at sram_clkbuf_bucket_leaf_4 (67.824, 98.55)

The drop sat on one row beside the top corner of bank 4. The rows beside a macro end at its halo, and
their M1 and M2 rails reach the grid only through the M5 straps that cross them whole. With the
narrower slice, the east column's halo edge cut a strap pair, so the rail's last VDD via stood 4.3 um
back from its end, where the tree had put a ``BUFx8`` that clocks the bank. The M5 pairs now start at
0.978 um from the core's edge (twelve keeps 1.08), which puts a pair just inside both bank columns'
halo edges, and the floorplan moves the inner range and bitmap tables by whole sites until every rail
end beside a macro lies within 0.5 um of a via of each supply (three sites each). It stops where it
cannot; at twelve with the new offset it stopped at 3.5 um, which is how twelve came to keep its own
offset. The slice's drop is then 0.55% on VDD and 0.52% on VSS.

The gate-level bench failed at one seed of the random start: a host's reject valid was 1 at the first
edge of the power-up reset. From a two-state random start, a reset stage whose clear input is already
low sees no falling edge and clears only at the first clock edge, after the stations behind it have
sampled it. The interface lets outputs go idle at the first or the second edge after ``rst_n`` falls
(section Links and credits), and the bench held every reset to the first. It now holds the power-up
reset to the second and every later reset to the first.

The top's tree stage then stopped on the new slice: one trunk delay stage left the slice pins 10.3 ps
late at its best size, beyond the stage's 4 ps tolerance. A last stage that leaves the pins late is now
taken out again, so the pins end early by up to a stage, which the routed trim takes up.

Flat timing at ``6c9c8e6`` still fails on the slice port budgets only (``flat_timing_budgets`` in
``signoff/pending``), as at release 1.0; the shares are the work of release 1.2.
