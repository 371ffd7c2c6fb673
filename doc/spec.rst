Waratah-RTU specification
=========================

Waratah-RTU is the range translation and ownership unit of the CXL
memory-pooling NIC. It turns host line addresses into memory-pool addresses
and enforces which host may write which part of each range. It is built in
ASAP7 for a 680 ps core clock (1.47 GHz) at the slow corner (SS, 0.63 V,
100 C), with hold also checked at the fast corner.

The unit has eight identical slices, one per host port, and a top level with
the crossbar to eight memory channels, the completion return, the
configuration bridge and the epoch sequencer. The slice is hardened once and
placed eight times as ``u_slice_0`` to ``u_slice_7``. What is seen at the
ports and registers is specified in ``doc/interface.rst``, and this document
does not repeat it.

RTL freeze is declared with the RTL of commit ``ac58a17``: no file under
``rtl/`` has changed since, and the first routed and signed-off runs
(``runs/route_first.rst``) called for no change. From here an RTL change
needs a reason from a report, a review or a failing test, and is recorded
with it. The sizes below come from trial synthesis and the routed layouts.


Data flow
---------

A host request enters on the west edge, passes one or two pipeline stations
along the spine and reaches its slice. The slice looks it up and either
returns a reject along the same link or sends the translated request back
into the spine, where it travels east to the crossbar. The crossbar matches
slices to channels and sends each channel one request a cycle from the east
edge. Completions come back in on the east edge. The completion router sorts
them by slice, and each slice decrements the counter named in the tag.

The register port enters on the north edge and comes down between slices 5
and 6 to the configuration bridge in the middle of the spine. The bridge
crosses each access into ``clk``. The sequencer turns commands into
operations on a configuration bus that runs along the spine to all slices.


Slice
-----

A slice accepts one host request per cycle and produces either one channel
request for the crossbar or one reject for its host. Configuration operations
take pipeline slots, so a slice sustains one lookup per cycle while no
operation targets it. The pipeline never stalls after S1. S1 admits a request
only when both egress queues have room for every request already in the
pipeline, so S10 never finds them full.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S1
     - Input register, bucket index select at ``BUCKET_SHIFT``, lookup queue
       with bypass, slot arbitration between lookups and configuration
       operations
   * - S2
     - Read of all ``DESC_PER_BUCKET/2`` bucket banks at one address
   * - S3
     - Capture of the bucket row (1,536 bits at 12 descriptors) next to the
       bank pins
   * - S4
     - SEC-DED syndrome of each descriptor
   * - S5
     - Correction, base and bound compare against the first and last line,
       permission check
   * - S6
     - Hit select (lowest matching slot), uncorrectable check
   * - S7
     - Range table and bitmap read at the hit's range number
   * - S8
     - Capture of the range and bitmap entries
   * - S9
     - Offset add, owner and chunk checks, epoch tag, channel select, reject
       decision, counting
   * - S10
     - Output registers to the crossbar link and the reject link

The bank read in S2 is followed by a capture stage of its own because the
macro's clock-to-output at SS is 218 ps, about a third of the period. The
SRAM clock pins are driven ahead of the flops by a planned offset, which
helps the read path and the SRAM input hold together. The offset is one
leaf buffer of the ungated tree: each SRAM clock pin is kept off the tree
while it is built and then joins the net that feeds the nearest leaf buffer
that the clock reaches through buffers alone, and the buffer that drives
that net takes the strongest clock buffer, since the SRAM pin and its wire
load it beyond what the tree sized it for. In the routed slice of commit
``c692591`` (``make sram-offset``, SS, final SPEF) every SRAM clock pin is
ahead of the mean arrival at the slice's registers (218.6 ps): the bucket
banks by 38 to 109 ps and the range and bitmap banks by 23 to 31 ps. Sign-off
timing passes with these arrivals; an even offset is still open.

The units are ``rtu_slice_ingress``, ``rtu_bucket_bank``, ``rtu_desc_check``
(one per descriptor), ``rtu_hit_select``, ``rtu_range_bank``,
``rtu_translate``, ``rtu_epoch_count``, ``rtu_slice_egress`` and
``rtu_slice_cfg``. Memories sit behind ``rtu_sram_64x256`` and
``rtu_sram_256x64``, clock gates behind ``rtu_clock_gate`` and synchronizers
behind ``rtu_sync`` and ``rtu_reset_sync``.

The SRAMs are single-port without a write mask. A descriptor write is
therefore a read slot followed by a write slot that merges the other
descriptor of the row.

Counting and epochs
~~~~~~~~~~~~~~~~~~~

Each slice keeps 16 range groups (range number bits 7:4) with one parity bit
per group and two counters per group, one for each parity, in flops. At S9
an accepted request increments the counter of its group under the group's
current parity and carries that parity in its completion tag. A completion
decrements the counter that its tag names.

The parity belongs to the group, not to the range's epoch. It flips whenever
the sequencer bumps the epoch of any range in the group. The old parity then
receives no new requests and its counter can only fall. Counting by the low
bit of each range's own epoch would let traffic to a second range of the same
group hold the counter up indefinitely.

The admission limit in S1 keeps the sum of the pipeline and all counters of a
slice below the 10-bit counter range, so no counter can overflow.


Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Work
   * - ``rtu_bus_station``
     - Pipeline register for a long bus with its credit or valid path, used
       for every station
   * - ``rtu_xbar``
     - Virtual output queues per slice and channel, credited to the slice per
       channel, an iterative round-robin matcher of two or more iterations, a
       credit counter per channel and an output register per channel
   * - ``rtu_cpl_router``
     - Completion queues by channel and destination slice, credited to the
       channel, delivering up to two completions per slice per cycle so that
       no slice blocks another
   * - ``rtu_cfg_bridge``
     - Register port on ``mgmt_clk``, the four-phase crossing into ``clk``,
       register decode and the configuration bus
   * - ``rtu_sequencer``
     - Commands, revoke and invalidate, epoch bump, drain wait and done

Sequencer
~~~~~~~~~

The sequencer runs one command at a time. For a range write it broadcasts one
operation, and each slice writes its copy, so the range tables of all
slices stay equal. Bitmaps and descriptors differ by slice and are written to
one slice at a time.

For a revoke or invalidate of range ``r`` in group ``g``, each slice uses two
consecutive pipeline slots that pass S7 and S9 in order with the lookups. The
first reads entry ``r``. The second writes the new entry and flips the parity
of ``g`` at S9. The slice answers when the second slot has passed S9 and the
counter of ``g`` under the old parity is zero. The sequencer sets done when
all eight slices have answered. A second flip of the same group before that
would mix the old parity with new requests, which the one-command rule
prevents.

The protocol between the sequencer, the slices and the completions is
model-checked in Murphi (``make model``) with one model of the messages and
one of the slice pipeline slot by slot with its tables. Both pass, and a
variant that counts by the range's own epoch bit instead of the group parity
fails the drain's liveness as it should. The findings, the decisions they
forced and what each model leaves out are in ``doc/model.rst``.


Configuration and resets
------------------------

Table entries are written through staging registers and a command register,
and each operation takes pipeline slots like a lookup. The register map,
commands, errors, the handshake and the outcome of each reset are stated
once, in ``doc/interface.rst``.

Inside the bridge the management side drives a request level with a tag bit
that toggles for each access, and the core side answers with an acknowledge
level, the echoed tag and a core-ready level. Each crosses through a
two-flop synchronizer that the receiving side's reset clears. The rules that
make a one-sided reset safe are these:

* The core side holds core-ready low in reset. After reset it waits three
  cycles, so that its synchronizers hold real samples, then until the
  request is low, and only then raises core-ready.
* The management side starts a core access only while it sees core-ready
  and no acknowledge. It accepts only an acknowledge with its own tag. If it
  sees core-ready fall while it waits, it drops the request and completes
  the access as refused.
* After its own reset the management side waits three cycles and then for
  the acknowledge to be low before it starts an access.

Because core-ready rises only after the core has seen the request low, the
core never serves a request from before its reset, and a request held
across a short core reset keeps core-ready low until the management side has
seen it. The held address, data, write enable and tag are not reset. A
status register in the ``mgmt_clk`` domain always answers, so software can
tell a core reset and a refused access from data. The protocol is checked in
the handshake model (``doc/model.rst``).

After its reset ends, each slice writes zeros to all table rows before it
returns any host credit. Operations that reach a slice during this clearing
are held until it ends.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 680 ps
     - Enters on the west edge. Setup uncertainty 20.4 ps (3%), hold 8 ps.
   * - ``mgmt_clk``
     - 4 ns
     - Asynchronous to ``clk``. Enters on the north edge and clocks only the
       bridge's management side.
   * - both, shift mode
     - 5 ns
     - Each from its own pin, with ``scan_en`` and ``test_mode`` at 1

Core skew between any two registers at either level is within 120 ps. At a
slice boundary the top's station and the slice's port register are clocked
within 30 ps of each other. The top's tree achieves this by driving each
slice's ``clk`` pin earlier by the slice's own insertion delay.

The top's tree has two parts below one root buffer, which stands at the
``clk`` pin on the west edge. The tree builder clocks the top's registers
and clock gates with its default tree under a skew bound of 25 ps, and the
eight slice ``clk`` pins are kept off that tree. They get a trunk of their
own (``flow/rtu_top.clock.tcl``): a leg from the root along the middle of
the spine to the centre of the slice columns, then halved at each branch
point to one buffer between the two pins of each column, so that every pin
sees the same cells and the same wire. The trunk runs on M6 and M7 with
twice the width and spacing. Its buffers are found and placed by query from
the pins' positions.

The insertion of a slice is the mean arrival at its registers from its
``clk`` pin, 194 ps at SS in the routed slice without a driving cell at the
pin. The slice's timing view carries it as ``max_clock_tree_path``
(``flow/views.tcl`` rewrites that arc from the latest register, 241 ps, to
the mean), and the trunk is timed so that the pins are reached that much
before the mean arrival at the top's registers. The targets follow from the
layout:

- The slice pins cannot be reached much before 200 ps at SS once routed,
  since the far column lies about 460 um of trunk from the root (root, leg
  repeater and three branch levels). The top's registers can therefore not
  be clocked before about 200 + 194 = 394 ps on average. The builder's tree reaches
  them at about 460 ps when placed and 436 ps when routed, which sets the
  insertion target at 440 ps or less at SS, about two thirds of the period.
  The trunk takes delay stages at the root until its pins come within 4 ps
  of the registers' mean less 194 ps.
- Of the 30 ps allowed at a slice boundary, we give 5 ps to the balance of
  the eight pins, 4 ps to the trunk's timing against its target, 10 ps to
  the difference that routing makes between the trunk and the builder's
  tree, and 11 ps to the spread of the port registers of both levels about
  their means.
- Core skew is the top's spread (25 ps bound when placed, up to 65 ps
  routed), the slice's own spread (57 ps at SS) and the boundary offset,
  within the 120 ps limit.

Each level has its own ``rtu_reset_sync`` per clock: two flops with
asynchronous assertion and synchronous release, whose output follows the raw
reset pin while ``test_mode`` is 1. All other flops take a synchronous
reset from that output, because the kit's scan flops have no asynchronous
reset. Clock gates are ``rtu_clock_gate`` cells, with the test enable on
``test_mode``.

The only crossings are in the bridge. The request and acknowledge toggles and
the core-in-reset level pass through ``rtu_sync``. Address, data and read
data are held stable while their toggle crosses.


Scan
----

All flops are scan flops. Each clock domain has its own chains, so no chain
needs a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Chains
     - Estimated length
   * - ``rtu_slice``
     - 4 on ``clk``
     - about 1,800 flops each
   * - ``rtu_top``, own logic
     - 3 on ``clk``, 1 on ``mgmt_clk``
     - about 12,000 on each ``clk`` chain, a few hundred on ``mgmt_clk``
   * - ``rtu_top``, pins
     - 36
     - chains 4+4k+j are slice k's chain j

The top's ``clk`` chains will be nearly seven times longer than a slice chain,
because the crossbar queues hold most of the top's flops and the chain count
is fixed. Shift time is set by them.


Floorplan
---------

The die is about 1.3 times as wide as it is tall. Slices 0 to 3 form the
south row in R0, west to east, and slices 4 to 7 the north row in MX, so
slice k+4 sits above slice k in column k mod 4. All slice pins are on the
slice's north edge (on M5), which faces the spine in both rows. Slices in a
row are at most 10 um apart, and those channels carry only the clock, scan
and the register port's wires. No bus feeds through a slice.

The spine runs between the rows from the west pins to the east region. It
carries the host links, the slice-to-crossbar links and completions, and the
configuration bus on M4 and M6, with M5 and M7 for the drops to the slice
pins. The stations sit in the spine. The bridge and the sequencer sit near
the middle, below the channel between slices 5 and 6.

The crossbar, the completion router and the channel stations fill the east
region between the last slice column and the east edge, with the crossbar at
spine height. A 40 x 40 um keep-out at the southeast corner holds the die's
process monitor and fuse bank. It takes no cell and no signal or supply shape
on M1 to M7. Channel pins are spread along the east edge above it.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - Host links, ``clk``, ``rst_n``
   * - East
     - Channel links, above the keep-out
   * - North
     - Register port, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
   * - South
     - None

A credit pin sits beside the link that it belongs to. Slices route up to M6
and the top up to M7. M8 and M9 carry power only.

Inside a slice the bucket banks stand in two columns along the west and east
sides, the west one mirrored so that both face inward, with the descriptor
checkers between them in slot order. With twelve descriptors per bucket
each column holds three banks. The range and bitmap
banks sit in a row near the north edge beside the translate logic, facing
it. Macros use R0, MY, MX or R180 only, sit on the placement grid and on the
M4 track grid (their pins are M4 on the macro's west edge), and carry halos.


Power
-----

The slice's grid stops at M6. The top's grid uses M7 to M9, and its M7
straps stop at the keep-out while M8 and M9 pass over it. The static IR-drop
budget of 3% per rail is split 0.7% inside the slice and 2.3% at the top,
because the two drops add. At 0.63 V these are 4.4 mV and 14.5 mV.

The top's drop is computed with sources at bump sites over the die. Each bump
is modelled as its pad footprint on the M9 straps it lands on, never as a
whole strap, and each rail's bumps are at most 50 um apart. Until chip
integration gives the sites we use a regular grid at that pitch.

.. list-table:: Macro power (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Each
     - Per slice
     - Unit
   * - ``fakeram7_64x256``
     - 1.5 mW
     - 9.0 mW
     - 72 mW
   * - ``fakeram_256x64``
     - 1.0 mW
     - 4.0 mW
     - 32 mW

The slice's share is the smaller one because its straps are short, while the
top's current comes down from the bumps through M9 to M7. The workload run
gives the activity for both levels. It has not run yet, and no power figure
for the logic exists.


Sizes and margins
-----------------

Slice area
~~~~~~~~~~

Trial synthesis replaced the estimates below (``runs/sizing.rst``). At ten
descriptors a slice synthesized to 26,927 cells and the top to 79,321, so
the unit came to 294,737 cells against the 340,000 planned. Twelve
descriptors, the top of the accepted range, give 29,184 cells a slice and
313,678 in all, the nearest, and we build with 12. The slice then holds six
bucket banks, three in each column, and the unit 80 SRAMs. The placed slice
is 112.0 x 198.7 um at 63% utilization on the floorplan (65.1% after
repair), and the top is 600.9 x 462.2 um. The estimates that follow are the
plan's, kept to show where the outline came from.

Routing changed the outline. At 63% on the floorplan the slice did not
route (about 5,000 router violations left after 30 minutes), while at 56%
it routed in a minute with none. The clock tree, port and hold buffers and
the routed repair then bring it to 63.2% at RTL freeze, which is the
specification's 63%. The slice is 117.72 x 198.72 um (23,393 um2), and the
top keeps a 122 um east region for the crossbar, so the die is 623.81 x
462.24 um (288,347 um2, 1.35 wide to 1 tall).

We estimate 38,000 cells per slice. About 7,300 of them are flops, counted
from the stages and queues. At the kit's scan flop (``SDFHx1``, 1.35 x
0.27 um) and an average of 0.09 um2 for the other cells, the standard-cell
area is about 5,400 um2.

.. list-table:: Flops per slice (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - Ingress queue, 16 x 96
     - 1,536
   * - Bucket row capture at S3
     - 1,280
   * - Row and syndromes at S4
     - 1,360
   * - Request and hit state, S5 to S10
     - 600
   * - Egress queues, 16 x 91 and 16 x 24
     - 1,840
   * - Counters and parities
     - 336
   * - Configuration, credits, clearing
     - 350

Utilization is standard-cell area over core area less macro area, and the
slice outline is set for 63% at RTL freeze. The cells then need 8,600 um2.
The macros take 10,590 um2: five ``fakeram7_64x256`` at 33.25 x 46.8 um and
four ``fakeram_256x64`` at 16.72 x 42.0 um. The slice comes to about
19,200 um2.

The width follows from two bank columns (2 x 33.25 um) and the checkers
between them, about 110 um. The area then gives a height of 175 um, and the
three stacked banks of the west column need at least 140.4 um plus halos. We
plan 110 x 180 um, which is 59% on these estimates, until trial synthesis
sets the outline. The sign-off limits plan for up to 76,000 cells per slice.
If synthesis comes near that, the outline grows by about 230 um2 per 1,000
cells.

Spine
~~~~~

Per slice the spine carries a host link of 124 wires (96 + 1 + 1 + 24 +
1 + 1), a crossbar link of 108 wires (request 92, credit 4, two completions
of 6), and 36 configuration and status return wires. The configuration bus
to all slices is 162 wires (operation 22, write data 128, controls 12). At
each column the spine carries the host links of that column and those east
of it, the crossbar links of that column and those west of it, the
configuration bus, and the returns on the far side of the bridge.

.. list-table:: Wires across the spine (estimate)
   :header-rows: 1
   :widths: 22 15 15 15 15 18

   * - Position
     - Host
     - Crossbar
     - Bus
     - Returns
     - Total
   * - West end
     - 992
     - 0
     - 0
     - 0
     - 992
   * - Column 0
     - 992
     - 216
     - 162
     - 72
     - 1,442
   * - Column 1
     - 744
     - 432
     - 162
     - 144
     - 1,482
   * - Column 2
     - 496
     - 648
     - 162
     - 144
     - 1,450
   * - Column 3
     - 248
     - 864
     - 162
     - 72
     - 1,346
   * - East end
     - 0
     - 864
     - 0
     - 0
     - 864

M4 runs east-west at a 48 nm pitch and M6 at 64 nm (the kit's technology
LEF). A 60 um spine gives 1,250 M4 tracks and 937 M6 tracks, 2,187 in all.
The peak of 1,482 wires uses about two thirds of them, which leaves the rest
for the stations' own wiring, repeaters and the grid's vias. Trial placement
sets the final width.

Die
~~~

The die height is two slice rows and the spine, 2 x 180 + 60 = 420 um, plus
a 5 um margin on each side, 430 um. At 1.3:1 the width is 560 um. The slice
rows take 4 x 110 + 3 x 10 = 470 um, which leaves an east region of about
80 um after the margins.

The crossbar queues dominate the east region. At six entries per slice and
channel they hold 384 entries of 78 bits (the slice is known from the
queue), about 30,000 flops. With the completion queues, the output registers,
the channel stations and the matcher, the east region needs about
13,800 um2 of cells, about 43% of its 32,000 um2 outside the keep-out. The
top as a whole comes to about 68,000 cells, twice the first estimate of
34,000 and equal to the planned count in the sign-off limits.

Flight budget
~~~~~~~~~~~~~

Each bus between stations gets a budget in the form of "System Level Timing
Closure using HSPICE", section 3.0 (Static Timing Analysis). The setup margin
is the early clock less the late data less the setup requirement. The hold
margin is the unit interval plus the early data less the late clock less the
hold requirement. Both are taken over the launch window and the minimum and
maximum flight. On chip the launch window is the flop's clock-to-output, the
clock terms are the local skew, and the unit interval drops out of the hold
margin because hold is checked against the launching edge.

.. list-table:: Setup budget of one station hop at SS (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 680
   * - Setup uncertainty
     - -20.4
   * - Setup of the capturing ``SDFHx1``
     - -40
   * - Local skew between neighbouring stations
     - -30
   * - Clock-to-output of ``SDFHx1`` (91 ps), 5% late derate
     - -95.6
   * - Left for the derated flight
     - 494.0
   * - Flight before derate
     - 470

Repeated M4 costs about 0.63 ps/um at SS (an estimate that the bus plan
replaces with its own measured repeated-wire delay). We plan stations no more
than 300 um apart on M4 and M6, which uses about 190 ps of the flight and
leaves the rest for the logic at either end and for detours. Hold is checked
at the fast corner with 8 ps uncertainty. Short hops between neighbouring
stations may need hold buffers, which the bus plan places.

The bus plan (``doc/bus_plan.rst``, written with the first placement) lists
each bus's stations, layers and repeater pitch, and a script holds the placed
design to it. Flat timing with extracted parasitics across both levels
confirms the budget of each slice port.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Station
     - Cycles
   * - Host input register at the west pins (H0)
     - 1
   * - Spine station for slices in columns 2 and 3 (H1)
     - 0 or 1
   * - Slice, S1 to S10
     - 10
   * - Spine station between each slice and the crossbar (X0)
     - 1
   * - Crossbar queue register, second matching iteration, output register
     - 3
   * - Channel output register at the east pins (C0)
     - 1
   * - Worst path (columns 2 and 3, with H1)
     - 17

The plan had X0 for columns 0 and 1 only and two crossbar cycles. Two
matching iterations did not fit one 680 ps cycle, so the matcher takes a
second cycle, and the first placement showed that the first iteration, which
reads the arrivals directly, cannot also take a slice's clock-to-output and
the spine wire (the path from ``u_slice_2`` to the accept registers missed by
28 ps). So every slice now has X0. Three cycles of the bound stay in reserve
for stations that the bus plan adds. H0 and C0 register all links in both
directions.

Queue depths
~~~~~~~~~~~~

Each credited buffer must cover its credit round trip to keep one transfer a
cycle. We count one register in the partner at each end of an external link.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Buffer
     - Depth
     - Round trip and use
   * - Slice ingress queue
     - 16
     - About 7 cycles for columns 2 and 3 (H0 and H1 both ways, the slice's
       credit register, the host's registers). The other entries absorb S1
       holds for configuration slots and admission.
   * - Crossbar queue per slice and channel
     - 7
     - 7 cycles with X0 both ways, the queue register, dequeue and the
       slice's registered credit input. With 6 the workload run gave 7,428
       lookups per 1,000 cycles, with 7 it gives 8,000.
   * - Completion queue per channel and slice
     - 8
     - About 7 cycles (C0 both ways, queue register, dequeue, the channel's
       registers). Eight credits per channel are shared by its eight queues,
       so no queue can overflow.
   * - Each slice egress queue
     - 16
     - Ten for the pipeline that S1 keeps room for, six to wait for credits
   * - Outstanding requests per slice
     - 1,023
     - The largest count a 10-bit counter holds

With uniformly random channels a single queue per slice would serve about
five lookups a cycle. The virtual output queues and the iterative matcher are
sized to serve at least 6.8.


Verification
------------

A SystemVerilog reference model in the testbench is the scoreboard. The
top-level testbench, written from ``doc/interface.rst`` by someone other
than the RTL's author, checks every output and measures latency on every host
and channel pair. The slice is tested where it stands, through the top.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Purpose
   * - workload
     - Every slice takes a request every cycle, each to its own channel.
       Measures lookups per 1,000 cycles and gives the activity for power.
   * - latency
     - Every host and channel pair without contention, against the bound
   * - random_channels
     - Sustained traffic to uniformly random channels
   * - hotspot
     - All hosts on one channel, for progress and fair service
   * - mixed
     - Reads, writes, table writes and commands against the reference model
   * - ecc
     - Single and double errors written raw into descriptors
   * - revoke
     - Revoke and invalidate under traffic, drain, refused commands
   * - core_reset
     - Core reset alone in mid-traffic and mid-access, and an access right
       after it
   * - mgmt_reset
     - Management reset alone in mid-access, and an access right after it
   * - edges
     - Address, length, interleave and chunk edges

None of these runs has been made yet. The results will be kept in ``runs/``.
