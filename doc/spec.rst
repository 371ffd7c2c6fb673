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

RTL freeze is declared with the RTL of commit ``ac58a17``. Since then an
RTL change needs a reason from a report, a review or a failing test, and is
recorded with it: the core reset's stage registers, the reset synchronizers
without a test bypass and the reset request tag of the register bridge
(the design review, rows F1 to G4), ten descriptors per bucket (row L1), and
the crossbar matcher's grant pointers and accept orders (row M1), which
stand as the matcher ECO's patch in ``eco/matcher``. The sizes below come from trial
synthesis and the routed layouts.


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
     - Capture of the bucket row (1,280 bits at 10 descriptors) next to the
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
SRAM clock pins are driven 30 ps ahead of the registers' mean arrival at SS
by a clock branch for each bank class, which gives the range and bitmap read
path the time it lacks; the plan and its derivation are under Clocking.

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
       channel, a two-iteration matcher in which each channel's round-robin
       pointer stays on a waiting slice until a first-iteration match serves
       it and each slice accepts the channel that it accepted least
       recently, a credit counter per channel and an output register per
       channel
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
seen it. The held address, data and write enable are not reset, and the tag is reset with the request. A
status register in the ``mgmt_clk`` domain always answers, so software can
tell a core reset and a refused access from data. The protocol is checked in
the handshake model (``doc/model.rst``).

After its reset ends, each slice writes zeros to all table rows before it
returns any host credit. Operations other than CLEAR_STATUS that reach a
slice during this clearing are held until it ends. CLEAR_STATUS takes no
slot and completes at once.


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
- Of the 30 ps allowed at a slice boundary, 5 ps go to the balance of
  the eight pins, 4 ps to the trunk's timing against its target, 10 ps to
  the difference that routing makes between the trunk and the builder's
  tree, and 11 ps to the spread of the port registers of both levels about
  their means.
- Core skew is the top's spread (25 ps bound when placed, up to 65 ps
  routed), the slice's own spread (57 ps at SS) and the boundary offset,
  within the 120 ps limit.

Both parts of the top's tree are balanced on placement estimates, and routing
does not keep that balance. The host stations at the west edge came 35 ps
before the registers' mean once routed, and the trunk's pins 0 to 22 ps before
their target. Two steps restore it on the wires as routed:

- On the global routes, each leaf net that clocks a register on a path from
  or to a top port or a slice pin, and arrives more than 8 ps before the
  registers' mean at SS, gets up to three delay stages between its driver and
  its registers (``flow/port_clocks.tcl``). A net that also drives buffers or
  gates is left alone. The port delays are then read again, since they count
  from a register's arrival.
- On the extracted wires of the routed ECO stage, each trunk column that is
  early against the latest column gets a delay stage in front of its buffer,
  and the root gets stages while the pins' mean is early by more than half a
  stage (``flow/rtu_top.trunk_trim.tcl``). The target is the registers' mean
  less the slice's insertion from its view at the pins' slew (191 ps at 48 ps).

Inside the slice each SRAM clock pin is clocked ahead of the registers by a
planned offset for its bank class. Each class has a branch of its own from
the tree's root buffer: a delay chain, a class driver and a leaf buffer beside
each clock pin, sized at the clock tree stage until every bank of the class
arrives its offset ahead of the registers' mean arrival at SS. The SRAM views
give 218 ps from clock to output (239.8 ps with their 10% derate) and 50 ps of
setup and hold at every corner. An offset adds its full amount to the read
path and to the hold into the SRAM's inputs, and takes it from the setup of
those inputs from the registers that drive them. Each class's offset is
chosen inside that window, from the routed slice of commit ``c692591``, where
the offsets were still uneven.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 16 12

   * - Bank class
     - Read path
     - Inputs (address, enables, write data)
     - Window at SS
     - Plan at SS
   * - Bucket banks, 64x256
     - 239.8 ps into the S3 capture registers beside the pins, about 300 ps
       to spare with no offset, so it needs none
     - Hold at FF: 50 ps and 8 ps of uncertainty against a register's
       42 ps clock to output leave 16 ps, about 27 ps at SS. Setup: the
       write merge and the address, fanned out to every bank, leave 62 ps
     - 27 to 62 ps
     - 30 ps
   * - Range and bitmap banks, 256x64
     - 239.8 ps and about 380 ps of chunk-index logic into the S8
       registers, 10 ps short with no offset
     - Setup: the S6 slot decode into the range bank's write-data select
       leaves 44 ps. Hold as for the bucket banks
     - 27 to 44 ps
     - 30 ps

Both classes therefore take 30 ps. The range and bitmap read path gains
those 30 ps and spends 10 ps of them; the bucket read path gains 30 ps that
it does not need. The hold floor of the window leaves out the 5% derates:
each branch starts at the clock port and shares no cell with the register
tree, so at FF the early derate on the registers' clock (about 135 ps) and
the late one on the branch take most of the offset back, and a register next
to an SRAM input would miss its hold by about 15 ps on the offset alone. The
input hold is therefore bought with hold buffers, as for any other path
(routed hold of the slice of ``3e39fa5`` +5.1 ps), and the offset is set
for the read path and the input setup only. ``make sram-offset`` holds
every bank of the routed slice within 10 ps of its class's plan at SS on
the final SPEF. The 10 ps cover the spread inside a
class (under 3 ps) and the change from the clock tree stage's wire estimates
to extraction (up to 5 ps). They keep each class below its inputs' setup
limit and above its read path's need; below 27 ps the input hold takes a few
hold buffers at FF. In the
routed slice of commit ``316dce5`` (twelve descriptors) the bucket banks stood 27.8 to 29.1 ps
ahead at SS and the range and bitmap banks 31.2 to 33.6 ps, and 16 to 22 ps
at FF (``runs/sram_offset.rst``). At ten descriptors, with five bucket
banks, the routed slice of ``3e39fa5`` has the bucket banks 26.6 to 28.1 ps
ahead at SS and the range and bitmap banks 24.7 to 26.3 ps
(``make sram-offset``).

Each level has its own ``rtu_reset_sync`` per clock: two flops with
asynchronous assertion and synchronous release. The reset pin reaches only
the clears of those two flops, never a combinational path, so every reset
path beyond a synchronizer starts at a register and is timed like data.
Every other flop takes a synchronous reset from a reset stage (below), because
the kit's scan flops have no asynchronous reset. In scan test the
synchronizers and all reset stages are not on chains. With the reset
pins held high the top's resets are released from the third clock on and the
slices' from the fifth, so a test starts with at least six clocks at
``rst_n`` high, and shift and capture then repeat exactly. Clock
gates are ``rtu_clock_gate`` cells, with the test enable on ``test_mode``.

The synchronized core reset never drives logic directly. It clears a stage
register for each unit of the top (each bus station holds one, and the
crossbar, the completion router, the sequencer and the bridge's core side
have one each) and one beside each slice's ``rst_n`` pin. Each stage's data
input is 1, and each is placed by its loads, so no reset path crosses the die
in one cycle with a large fanout. An assertion passes through the stages'
clears and the slices' synchronizers without a clock, and every flop resets
at the first or second ``clk`` edge after ``rst_n`` falls. The assertion
through the clears is not timed, so units far from the synchronizer may enter
reset one edge after the others; a transfer in that cycle is abandoned with
the rest, since every link partner is reset with ``rst_n``. On release every unit of the
top leaves reset three cycles after ``rst_n`` rises (two in the synchronizer,
one in its stage) and each slice's logic five cycles after it (two more in
the slice's synchronizer). Inside the unit nothing depends on the slices
leaving reset with the top: credit counters towards a slice start at its
buffer depth, and no configuration operation can reach a slice that early,
since the register bridge's core side waits three cycles after its reset and
the management side needs several ``mgmt_clk`` cycles more before the first
access.

The slice's ``rst_n`` pin is therefore a registered input of the slice, with
a port budget like the others (``doc/bus_plan.rst``), and both its recovery
and its removal check appear in the slice's timing view. The top times the
stage register to the pin against that view, and the flat run times the same
path with both levels' wires, so one constraint holds at both levels.

The only crossings are in the bridge. The request and acknowledge toggles and
the core-in-reset level pass through ``rtu_sync``. Address, data and read
data are held stable while their toggle crosses.


Scan
----

All flops but the synchronizers and the slices' reset stages are scan flops.
Each clock domain has its own chains, so no chain needs a lockup latch.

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

The routed top of ``3e39fa5`` at ten descriptors (``make final-figures``
and the top's final DEF) is laid out as below.
All coordinates are in um from the die's southwest corner.

.. list-table:: Routed floorplan of the top
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Place
   * - Die
     - 582.768 x 462.240, with a 2.16 margin on every side
   * - Slices 0 to 3 (R0)
     - x = 2.160, 116.640, 231.120 and 345.600, y = 2.160
   * - Slices 4 to 7 (MX)
     - same x, y = 261.360
   * - Channels between slices
     - 8.64 wide
   * - Spine
     - y = 200.88 to 261.36, 60.48 high
   * - East region
     - x = 451.440 to 580.608, 129.17 wide inside the margin
   * - Keep-out
     - x = 542.768 to 582.768, y = 0 to 40
   * - Host pins, ``clk``, ``rst_n``
     - west edge, y = 203.1 to 259.1, M4 and M6
   * - Channel request pins
     - east edge, y = 149.2 to 314.3, M4 and M6
   * - Completion pins
     - east edge, y = 42.3 to 460.2, M4 and M6
   * - Register port, ``mgmt_clk``, ``mgmt_rst_n``
     - north edge, x = 214.9 to 229.5, M5
   * - Scan and test pins
     - north edge, x = 2.0 to 580.6, M5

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
and the top up to M7. M8 and M9 carry power only. The bus plan's check on the
routed top (``make check-bus-plan-final``, layout of ``3e39fa5``) finds every
station in its band; the longest hops are those from the completion router's
outputs to X0 4 and X0 5, 369.7 and 315.2 um against 300 (listed as
``bus_segment_length`` in ``signoff/pending``).

Inside a slice the bucket banks stand in two columns along the west and east
sides, the west one mirrored so that both face inward, with the descriptor
checkers between them in slot order. With ten descriptors per bucket the
west column holds three banks and the east column two; the slot that a sixth
bank takes at twelve, under the east range and bitmap pair, holds the hit
select and translate logic beside the tables that they read. The placement
follows the data flow: the bucket index reaches all five banks at once, the
1,280-bit row fans out into the ten checkers between the columns, the hit
select takes the lowest matching slot, and its range number reads the range
and bitmap banks in a row near the north edge, beside the translate logic
and the pins, facing it. The fan-out is the slice's hardest placement. On the
routed slice of ``3e39fa5`` its paths from a bank's row capture into a
checker's syndrome end at +10.5 ps at SS, and only the epoch counters'
update is tighter, at +10.4 ps (``build/rtu_slice/reports/final_paths_SS.txt``).
Macros use R0, MY, MX or R180 only, sit on the placement grid and on the
M4 track grid (their pins are M4 on the macro's west edge), and carry halos.
The routed slice is 105.84 x 198.72 um with a 2.16 um core margin (117.72 um
wide at twelve descriptors), and its 447 pins lie on M5 along the north edge
in the same order: the height, the pin edge and the pin order are those of
release 1.0, so the top's stations, slice clock trunk and port registers
line up with the slices as before, and the slices step 114.48 um instead of
126.36 um.


Power
-----

The slice's grid stops at M6. The top's grid uses M7 to M9, and its M7
straps stop at the keep-out while M8 and M9 pass over it. The static IR-drop
budget of 3% per rail is split 0.7% inside the slice and 2.3% at the top,
because the two drops add. At 0.63 V these are 4.4 mV and 14.5 mV.

.. list-table:: Supply straps (``flow/rtu_slice.pdn.tcl``, ``flow/rtu_top.pdn.tcl``)
   :header-rows: 1
   :widths: 14 20 16 50

   * - Layer
     - Width (um)
     - Pair pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails, both levels
   * - M5
     - 0.12
     - 4.32
     - Both levels, crossing the SRAMs' M4 supply bars in the slice
   * - M6
     - 0.288
     - 4.32
     - Both levels, the slice's supply pins
   * - M7
     - 0.544
     - 10.8
     - Top, crossing the slices' M6 pins
   * - M8, M9
     - 2.0
     - 7.2
     - Top, over the whole die, M9 the bump layer

The top's drop is computed with sources at bump sites over the die. Each bump
is modelled as its pad footprint on the M9 straps it lands on, never as a
whole strap, and each rail's bumps are at most 50 um apart. Until chip
integration gives the sites, the design uses a regular array: a 16 um pad every 50 um
per rail, the rails offset by half a pitch, 108 bumps a rail, each feeding
the straps under it at its centre and 6 um to either side
(``signoff/rtu_top.bumps.toml``, written by ``scripts/bump_sources.py``).

The M8 and M9 mesh is sized from the slices' current. A slice draws 60.6 mW
on 23,393 um2, about 2.6 W/mm2. With 1.6 um straps a pair every 21.6 um the
first route read 3.29% on VDD, because the current spread from each pad as a
sheet of few straps. At 2.0 um (the widest the kit's rules allow) a pair
every 7.2 um it reads 0.85% from the mesh alone (``runs/route_second.rst``).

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
top's current comes down from the bumps through M9 to M7. The figures below
rest on the SRAM power above and are therefore estimates.

.. list-table:: Power and static IR drop (workload at TT; estimates)
   :header-rows: 1
   :widths: 16 22 38 24

   * - Level
     - Power
     - Drop (limit)
     - Run
   * - ``rtu_slice``
     - 54.5 mW
     - 0.31% on VDD, 2.2 mV; 0.49% on VSS, 3.4 mV (0.7%)
     - sign-off on ``3e39fa5``
   * - ``rtu_top``
     - 479.4 mW, the slices at 54.5 mW each
     - 1.66% on VDD, 11.6 mV; 1.56% on VSS, 10.9 mV (2.3%)
     - sign-off of the ECO's top on ``3e39fa5``

Both levels keep margin to their share, 0.21% in the slice and 0.64% in the
top, and together they read 2.05% on the worst rail against 3%.


Activity
--------

Most of the slice's power is in its memories, so this section states when each bank
and clock gate may be enabled. A bank is enabled only in a cycle in which a
lookup or a configuration operation reads or writes it, or in which the
clearing after reset writes it. The slot kinds that enable each bank of a
slice are these:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Bank
     - Read
     - Write
   * - Bucket bank b (S2)
     - every lookup, in all banks; descriptor read and the fetch slot of a
       descriptor write, in bank slot/2 only
     - clearing, in all banks; descriptor write, in bank slot/2 only
   * - Range table, bits 63:0 (S7)
     - every lookup; range read; the epoch read slot of revoke and
       invalidate
     - clearing; range write; revoke and invalidate (epoch update)
   * - Range table, bits 127:64
     - range read
     - clearing; range write
   * - Bitmap, both halves
     - every lookup; bitmap read
     - clearing; bitmap write; revoke (the bitmap row is zeroed)

The registers of a stage are clocked only in a cycle in which a lookup moves
into that stage. This holds for the input register (a request arrives), S2
to S9, the syndrome and compare registers of each descriptor check, the hit
select, the range and bitmap capture and the two output registers of S10
(a channel request or a reject leaves). The row capture of every bucket bank
is clocked for each lookup and each descriptor read. A lookup queue or
egress queue entry is clocked only when it is written, and the slice's read
data register once per read operation, with four beats after it.

Note these cases, which the design does by choice:

* A lookup reads the range and bitmap banks at the hit select's range number
  even when it missed or found an uncorrectable error. The entry is then
  not used.
* The clearing takes 256 slots. The bucket banks have 64 rows, so each of
  their rows is written four times.
* While the slice's synchronized reset is asserted, the clearing slot of row
  0 is presented in every cycle, so all bucket banks write row 0 in every
  cycle of a core reset. The range and bitmap banks are not enabled then.
* Every operation on the configuration bus clocks the operation register of
  all eight slices, also those it does not address.
* While ``test_mode`` is 1 every clock gate is open.

The testbench checks this rule at the SRAM and clock gate models, which
count their enabled cycles (``runs/mutants.rst``, Activity check).

Sizes and margins
-----------------

Slice area
~~~~~~~~~~

Trial synthesis replaced the plan's estimates (``runs/sizing.rst``). The
requirements state the size as placed: about 340,000 cells and 72 SRAMs.
Release 1.0 was built at twelve descriptors, chosen by the first synthesis
count; as placed, ten is the nearer of the two to the whole stated size, and
it is the plan's value, so from release 1.1 the unit is built at ten
(design review row L1). A slice then holds five bucket banks, three in the
west column and two in the east, and four range and bitmap banks, and the
unit 72 SRAMs. Twelve stays buildable as the configuration of release 1.0
(``make DESC_PER_BUCKET=12``).

The macros take 10,589 um2 of a slice: five ``fakeram7_64x256`` at 33.25 x
46.8 um and four ``fakeram_256x64`` at 16.72 x 42.0 um. The width follows
from the cell area at the planned utilization, which is wider than two bank
columns (2 x 33.25 um), their halos and the 4.32 um channels. The height
follows from the three stacked banks of the west column (3 x 46.8 = 140.4 um
plus halos and channels) and the range and bitmap row above them.

Utilization is standard-cell area over core area less macro area, and the
outline is set for 63% at RTL freeze. At 63% on the floorplan the slice did
not route (about 5,000 router violations left after 30 minutes), while at
56% it routed in a minute with none (``runs/route_first.rst``). The clock
tree, port and hold buffers and the routed repair then add the rest, so the
outline is sized at 56% before placement and reaches the specification's
63% routed. Each configuration's outline is fixed once sized
(``frozen_core_widths`` in ``flow/rtu_slice.cfg.tcl``). The routed slice of
``3e39fa5`` at ten descriptors (``make final-figures``) is:

.. list-table:: Routed slice
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Outline
     - 105.84 x 198.72 um (21,033 um2; 117.72 x 198.72 um at twelve)
   * - Core, inside the 2.16 um margin
     - 101.52 x 194.40 um (19,735 um2)
   * - Core less macros
     - 9,146 um2
   * - Standard cells (without taps and fill)
     - 34,215 cells, 62.7% of the core less macros
   * - SLVT share of cells
     - 10.7% (limit 32%)

The plan estimated 38,000 cells and about 7,300 flops per slice. The routed
slice holds 8,392 registers on ``clk`` (``make final-figures``, layout of
``3e39fa5``), more than estimated because the bucket row capture and the
syndromes of ten descriptors are wider than the plan's count, and the clock
tree, hold and repair buffers bring the cell count from 26,930 synthesized
to 34,215.

Spine
~~~~~

Per slice the spine carries a host link of 124 wires (96 + 1 + 1 + 24 +
1 + 1), a crossbar link of 108 wires (request 92, credit 4, two completions
of 6), and 36 configuration and status return wires. The configuration bus
to all slices is 162 wires (operation 22, write data 128, controls 12). At
each column the spine carries the host links of that column and those east
of it, the crossbar links of that column and those west of it, the
configuration bus, and the returns on the far side of the bridge.

.. list-table:: Wires across the spine (from the port widths)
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
LEF). The routed spine is 60.48 um high (28 steps of the 2.16 um grid that
the slice rows and M4 tracks share), which gives 1,260 M4 tracks and 945 M6
tracks, 2,205 in all. The peak of 1,482 wires uses two thirds of them, and
the rest serves the stations' own wiring, the grid's vias and the 24,524
buffers and 2,814 inverters of the top's repair, 22,699 of them in the spine
band (``make check-bus-plan-final``, layout of ``3e39fa5``). The west end's
992 host pins fit in 56 um of the west edge on M4 and M6.

Die
~~~

The die follows from the slices, the channels, the spine and the east
region, as routed in the layout of ``3e39fa5`` at ten descriptors:

* height: margin 2.16 + slice 198.72 + spine 60.48 + slice 198.72 +
  margin 2.16 = 462.24 um;
* width: margin 2.16 + four slices 4 x 105.84 + three channels 3 x 8.64 +
  east region 129.17 + margin 2.16 = 582.77 um.

That is 269,379 um2 and 1.26 wide to 1 tall, against the plan's 1.3 and
within the 0.05 that the floorplan check allows; the top's own cells,
171,016 routed without taps and fill, take 30.0% of the core that the slices
and the keep-out leave, and 17.0% of them are SLVT (limit 32%). The east
region holds the crossbar's output registers, the completion queues and the
channel stations; the crossbar's queues, 448 entries (seven per slice and
channel) of 78 bits, about 35,000 flops, stand beside their X0 stations in
the spine. At release 1.0 (twelve
descriptors, slices 117.72 um wide) the region was kept at 122 um at least,
since at 99 um the first route placed at -438.1 ps when legalization moved
the queues up to 137 um, while at 122 um it placed at +29.3 ps
(``runs/route_first.rst``); the east region bound the width there, at 1.35
to 1. With the narrower slices of ten descriptors, 1.3 to 1 gave a region of
147 um, and the crossbar's output multiplexers, reaching from the westmost
queues to output registers pulled east, missed setup by 24.4 ps. The die is
therefore set at 1.26 to 1, a region of 129 um, and the crossbar stations of
columns 0 and 1 stand at most 170 um west of the region (``x0_reach``), which
met setup (``runs/ten_descriptors.rst``).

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

The plan's estimate took the kit's ``SDFHx1`` at 91 ps clock-to-output and
40 ps setup. The bus plan's wire runs (``make wire-delay``, SS) measured
51.2 ps and 22.8 ps, and the budget of one hop then comes to:

.. list-table:: Setup budget of one station hop at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 680
   * - Setup uncertainty (3%)
     - -20.4
   * - Setup of the capturing ``SDFHx1``
     - -22.8
   * - Skew between neighbouring stations, as planned
     - -30
   * - Clock-to-output of ``SDFHx1`` (51.2 ps), 5% late derate
     - -53.8
   * - Left for the derated flight
     - 553.0
   * - Flight before derate
     - 526.7

Repeated M4 costs 0.594 ps/um at SS with ``BUFx6f`` every 125 um, and M6
0.466 ps/um every 150 um (``doc/bus_plan.rst``). Stations stand no more
than 300 um apart on M4 and M6, which takes 178.2 ps of the flight and
leaves about 350 ps for the gates at either end and for detours. The one
longer hop, from C0 to the completion router's queues, is allowed 400 um
(237.6 ps). Hold is checked at the fast corner with 8 ps uncertainty: a hop
needs at least 15 ps of early flight at FF, which repeated M4 gives from
40 um on, and the hold repair gives the shorter hops.

On the routed top of ``3e39fa5`` the longest hop is 369.7 um, from the
completion router to X0 4.

The delivered top is an ECO of the crossbar matcher on the frozen routed top
of ``2b5fd3e``, which make still builds unchanged. The matcher change and its
tests stand as patches in ``eco/matcher`` that make applies to a copy of the
RTL and testbench. The ECO (``make route-top-eco``) replaces the next-state
logic of the matching path's 528 registers (the held first iteration, the
final match and the credit returns, the grant pointers and 224 new accept
order bits) in the frozen database with that of the patched netlist. It
removes 2,920 cells, retires the 64 accept pointer registers from their scan
chains, adds 3,800 cells, and clocks each slice's order bits from two new leaf
buffers on the parent net of its retired registers' leaf. The new logic is
placed again with the matcher's own combinational cells (4,076 cells) while
the other cells stay locked, sized and buffered on estimated wires, and
routed. Gates on the late paths then take their SLVT twins and the routed
repair runs. Further SLVT swaps and at most three rounds of upsizing restore
every watched path (into a slice, a station register, the completion
router's and the sequencer's registers that these feed, or a reset stage)
whose slack or flight the patch worsened. The finishing stage reads
+18.1 ps of setup and +6.8 ps of hold
(``build/rtu_top_eco/reports/final_summary.txt``). The
sign-off of the ECO's top read +18.4 ps of setup and +6.7 ps of hold over
all paths.

Flat timing over both levels (``make flat-timing`` on ``3e39fa5``) finds a
slice's port registers and the top's registers across the same pin at most
21.1 ps apart at SS (30 ps planned), once the trunk trim aims each column at
the middle of the top's registers across its slices' pins (section
Clocking). At FF the same run found 19.4 ps. The top's side of four slice
port groups and the slice's side of one (``req_data``, by 1.1 ps) still take
more than their shares at SS (``flat_timing_budgets`` in
``signoff/pending``). The flat slack at every slice pin stays positive
(+27.7 ps of setup at SS and +40.9 ps of hold at FF), because the other side
of each pin leaves part of its share unused.

The bus plan (``doc/bus_plan.rst``) lists each bus's stations, layers and
repeater pitch, and a script holds the placed and the routed design to it.
Flat timing with extracted parasitics across both levels measures the budget
of each slice port, and ``make handoff`` lists them in
``build/handoff/rtu_slice.budgets.txt``.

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
cycle. One register in the partner counts at each end of an external link.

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
     - Every host and channel pair without contention, against the bound,
       then one read at a channel that two other hosts keep busy, in each
       of the three slots of their traffic, against a wait of 40 cycles
       from the host port, then single reads beside streams while channels
       keep their credits, for three triples of channels, against a wait of
       400 cycles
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

Each run is an item of the sign-off bench at both levels. The latency run is
also made on the routed netlists (``make netlist-latency``).
