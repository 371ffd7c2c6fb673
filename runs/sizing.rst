Sizing by descriptors per bucket
================================

The number of descriptors per bucket (``DESC_PER_BUCKET`` in the package) sets the number of bucket banks and descriptor checkers in every slice, so it moves the size of the unit more than any other parameter.
The requirements ask for the even value from 2 to 12 whose first synthesis comes nearest 340,000 cells in all, counting eight slices and the top.

Runs
----

Each figure is the cell count that synthesis reports (``cells`` in ``synth/results.txt``) for one level, with the flow's synthesis script and constraints.
We synthesized copies of the RTL in ``build/sizing/rtl8``, ``rtl10`` and ``rtl12``, which differ only in the package's ``DESC_PER_BUCKET``.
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

Choice
------

12 comes nearest 340,000, at 313,678 cells, which is still 26,322 (7.7%) short.
No value in the accepted range reaches the figure, because the top is larger and the slice smaller than the estimates (80,000 against 34,000, and 29,000 against 38,000).
We take 12.

Note that 12 gives six bucket banks a slice, so the unit holds 80 SRAMs instead of the 72 that the requirements expect, and the slice grows by one bank in its east column.
The west column keeps three banks at 10 and 12, so the slice height stays the same and the width follows from the cell area.
Placement adds buffers, so the placed count was 327,462 at 10 (8 x 28,698 + 97,878) and 348,952 at 12 (8 x 31,474 + 97,160), which is also the nearest of the range as placed.
Each level stays well below the cell count that one sign-off run fits on this machine.
