Sizing by descriptors per bucket
================================

The number of descriptors per bucket (``DESC_PER_BUCKET`` in the package) sets the number of bucket banks and descriptor checkers in every slice, so it moves the size of the unit more than any other parameter.
The requirements ask for the even value from 2 to 12 whose first synthesis comes nearest 340,000 cells in all, counting eight slices and the top.

Runs
----

Each figure is the cell count that synthesis reports (``cells`` in ``synth/results.txt``) for one level, with the flow's synthesis script and constraints.
Copies of the RTL were synthesized in ``build/sizing/rtl8``, ``rtl10`` and ``rtl12``, which differ only in the package's ``DESC_PER_BUCKET``.
The copies were taken from the RTL that registers every slice's crossbar link at the top.

===============  ===========  ===========  ========  =======================  ===========
Descriptors      Slice cells  Top cells    Total     Run                      SRAMs
===============  ===========  ===========  ========  =======================  ===========
8                24,512       80,330       276,426   ``build/sizing/d8``      64
10               26,927       80,335       295,751   ``build/sizing/d10``     72
12               29,184       80,206       313,678   ``build/sizing/d12``     80
===============  ===========  ===========  ========  =======================  ===========

The total is eight slices plus the top.
The flow's own first synthesis at 10 gave the same slice (26,927 cells) and a top of 79,321 cells, 294,737 in all, before the crossbar link registers were added.
At the top only the sequencer's check of the slot number uses the parameter, so the top stays within 130 cells, and each step of two descriptors adds about 2,300 cells a slice and about 18,000 to the total.

Choice at release 1.0
---------------------

12 comes nearest 340,000, at 313,678 cells, which is still 26,322 (7.7%) short.
No value in the accepted range reaches the figure, because the top is larger and the slice smaller than the estimates (80,000 against 34,000, and 29,000 against 38,000).
The choice was 12.

Note that 12 gives six bucket banks a slice, so the unit holds 80 SRAMs instead of the 72 that the requirements expect, and the slice grows by one bank in its east column.
The west column keeps three banks at 10 and 12, so the slice height stays the same and the width follows from the cell area.
Placement adds buffers, so the placed count was 327,462 at 10 (8 x 28,698 + 97,878) and 348,952 at 12 (8 x 31,474 + 97,160) on the RTL of that time.
Each level stays well below the cell count that one sign-off run fits on this machine.

Choice from release 1.1
-----------------------

The requirements state the size as placed: about 340,000 cells and 72 SRAMs, with a slice whose descriptors come from five 64x256 banks.
The choice above took the count at synthesis instead.
By the stated rule ten is the nearer of the two values to the whole size, and it is the plan's value and gives the stated 72 SRAMs, a figure that matters at chip level (memory test and repair, power, floorplan).
From release 1.1 the unit is built at ten; twelve stays buildable as the configuration of release 1.0 with ``make DESC_PER_BUCKET=12`` (design review row L1).

Counts on the present RTL and flow, eight slices and the top:

==========  ======================================  ======================================  ========================================  ======
Descriptors Synthesized                             Placed                                  Routed (no taps or fill)                  SRAMs
==========  ======================================  ======================================  ========================================  ======
10          295,524 (8 x 26,930 + 80,084)           334,578 (8 x 29,382 + 99,522), -1.6%    452,105 (8 x 34,212 + 178,409)            72
12          314,961 (8 x 29,346 + 80,193)           355,287 (8 x 32,150 + 98,087), +4.5%    469,004 (8 x 37,526 + 169,796)            80
==========  ======================================  ======================================  ========================================  ======

Synthesized is the synthesis report's count; placed is ``cells`` in each level's ``reports/placed_summary.txt`` after detailed placement, before the clock trees; routed is ``make final-figures``.
The figures at ten come from the build of ``6c9c8e6`` (the layouts of release 1.1), those at twelve from ``make DESC_PER_BUCKET=12`` with the flow of ``070104d`` in a build folder of its own.
With the flow of ``6c9c8e6`` the twelve configuration builds to a routed top as well, in a build folder of its own: the flow's own timing reads slice setup +12.0 ps and hold +6.3 ps, top setup +13.2 ps and hold +5.3 ps (no sign-off run at twelve).
Placed, ten lies 5,422 cells under 340,000 and twelve 15,287 over it.
The routed counts hold the clock trees, hold buffers and routed repairs, which the stated size does not count.

The routed top at ten by kind (``make final-figures``, build of ``6c9c8e6``):

==================  ========
Kind                Cells
==================  ========
Logic               34,898
Flops               44,654
Clock buffers       6,394
Clock gates         960
Hold buffers        53,869
Repair buffers      37,634
All, placed         178,409
==================  ========

Taps (18,321) and fill (299,471) are left out of the counts.
Each routed slice holds 34,212 cells.
