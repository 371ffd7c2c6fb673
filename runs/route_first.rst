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

We stopped it after 30 minutes. The same flow with the floorplan at 56% (117.72 x 198.72 um, 5.7 um wider)
routed in one minute with no violation. The clock tree, port buffers, hold buffers and repair bring the
routed slice to 63.2% standard-cell utilization (cells over the core less the macros), which is the 63%
that the specification sets at RTL freeze.

=================  ================  ==============  ==================  ===================
Floorplan          Slice (um)        GRT overflow    Detailed route      Routed utilization
=================  ================  ==============  ==================  ===================
0.63               112.05 x 198.72   20% at 130%     5,073 left, stopped  not reached
0.56               117.72 x 198.72   22% at 141%     0 in 1 minute       63.2%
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
the clock reaches through buffers alone. We have not measured what the offset saves on its own: the tree
without it took 4,105 hold buffers at 63%, and the tree with it on ungated leaves 3,639 at 56%, which
are different floorplans.

Reset in shift mode
-------------------

The first whole sign-off run of the slice timed ``rst_n`` in shift mode as a held input, and removal at
the reset synchronizer failed by 29 ps at SS. The reset is asynchronous in every mode, so the shift
constraints now bound it as the functional ones do (one period, no removal check).
