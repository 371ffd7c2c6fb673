Design review
=============

Before design work the plan was worked through concrete cases: pin and track
counts against the floorplan, timing budgets across the slice boundary and
the corners, the clock and power plans, and the unit's own hazards. Every
finding below was shown with a failing case and checked against the plan and
the kit's files, and the plan now carries each fix. Rows A and B were found
later by reading the plan, and rows C to E by the models, by simulation and
by the first placement.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With one queue per slice, a slice whose head waits for a busy channel
       cannot send its next request to an idle one. Eight saturated hosts on
       uniformly random channels get about 62% of full rate, and the
       completion return has the same limit. The one-to-one workload hides
       it.
     - high
     - Virtual output queues per slice and channel with an iterative
       round-robin matcher. Completions are queued by channel and slice and
       delivered two per slice per cycle.
     - random_channels, at 6,800 lookups per 1,000 cycles or more, and
       hotspot, for progress and fair service
   * - R2
     - First line ``2^46-1`` with length 64 wraps to last line 62 in 46 bits,
       so the bound compare passes for a range the request lies outside, and
       the chunk index overflows and can pass a write.
     - high
     - The last line is computed with its carry. A carry or a 4 KB crossing
       rejects, and so does a chunk index above 127.
     - edges
   * - R3
     - A core reset during a register write lets the core side finish the
       write after reset and raise a stale acknowledge that completes the
       next access. A management reset can likewise make the core answer a
       new access with an old read's data.
     - high
     - The request carries a toggle that the acknowledge echoes. Each side
       waits for the other to be idle on leaving reset. The held address and
       data are not reset. Row C gives the rules as the model settled them.
     - core_reset and mgmt_reset, and the handshake model with a reset on
       either side (``make model``)
   * - R4
     - If the link partners stay up through a core reset, the unit waits
       forever for channel credits, and a host that keeps its old credits
       overflows the ingress queue once the new initial credits arrive.
     - high
     - ``rst_n`` is shared with the link partners, so both ends restart
       together, and initial credits start a stated time after reset.
       Stated in interface.rst and integration.rst.
     - core_reset, with the link models reset by ``rst_n`` in mid-traffic,
       checking credit counts and the absence of overflow
   * - R5
     - A slice whose reset synchronizer releases a cycle or two after the
       top's misses the crossbar's initial credit pulses for good, and its
       throughput stays below one lookup a cycle.
     - medium
     - Inside the unit a sender's counter resets to the receiver's depth and
       no initial pulses are sent.
     - core_reset, which expects the full rate of 8,000 lookups per 1,000
       cycles again after a mid-run reset. The counters themselves are not
       visible at the ports and are not checked directly.
   * - R6
     - During a core reset a read returns arbitrary data and a write has no
       status, so software cannot tell a refused access or a reset that
       wiped the tables.
     - medium
     - A status register in the management domain with live core-in-reset,
       sticky core-reset-seen and sticky refused-access bits. Refused writes
       are dropped and refused reads return 0.
     - core_reset, with accesses during and after the reset and reads of
       MGMT_STATUS
   * - R7
     - With the interleave at 256 B every request longer than 4 lines is
       refused. At 4 KB with a pool offset of 32 lines every aligned 4 KB
       request crosses a boundary.
     - medium
     - The interleave is at least 4 KB, pool offsets are multiples of it and
       requests stay within 4 KB. A misaligned range write fails with an
       error.
     - edges, at each interleave with aligned and misaligned offsets
   * - R8
     - Power-of-two chunks are not 128ths. A 384-line range gets 4-line
       chunks, so bits 0 to 63 grant lines 0 to 255 instead of 0 to 191.
     - medium
     - A range is ``128 * 2^k`` lines long, so each bit is exactly a 128th.
       Stated in interface.rst.
     - edges, at the chunk edges of ranges of several sizes, and mixed
   * - R9
     - An IR split of 1.0% for the slice and 2.0% for the top leaves the top
       short, because a bump-fed top reads near 2.2 to 2.5% while a block's
       own drop is nearer 0.2%.
     - medium
     - Split 0.7% for the slice and 2.3% for the top. Bumps are modelled as
       pad footprints at most 50 um apart per rail. Both levels are confirmed
       with the workload's power.
     - sign-off power and ir at both levels (not run yet)
   * - A
     - A command written while a revoke drains is accepted, and the first
       revoke's drain sets done. Software reads done for the second range
       before that range has drained and reuses memory that still has
       traffic.
     - high
     - One command at a time. A COMMAND write while busy is acknowledged but
       refused and sets a sticky refused bit. Accepting a command clears
       done, and COMMAND_STATUS shows the accepted op, index and slice beside
       done.
     - revoke
   * - B
     - After a core reset each slice clears 256 rows. A configuration write
       acknowledged early in that time reaches a row that the clearing has
       not passed yet and is erased.
     - medium
     - Each slice holds configuration operations until its clearing ends and
       shows its clearing bit in CORE_STATUS.
     - core_reset, which writes range row 255 as early as possible after the
       reset and reads it back

   * - C
     - Found by the handshake model, not by reading: with the first wording
       of the bridge rules, a request raised as the core leaves reset is
       taken for a stale one and both sides wait for ever, and a short core
       reset during an access is never seen by the management side.
     - high
     - Core-ready rises only after the core has seen the request low after
       its reset, each side flushes its synchronizers for three cycles, and
       the management side aborts to refused when it sees core-ready fall.
       Minimum reset widths are stated.
     - the handshake model (``make model``), core_reset and mgmt_reset
   * - D
     - Found at the first placement: the first matching iteration read the
       slices in columns 2 and 3 directly, so their clock-to-output, the
       spine and the matcher shared one cycle (-28 ps).
     - medium
     - X0 on every slice's crossbar link, and the matcher over two cycles.
       Latency rises to 17 cycles, inside the bound of 20.
     - latency, and the placed timing of the top
   * - E
     - Found in simulation: with six entries per crossbar queue, a slice in
       column 0 sending every cycle to one channel reached 7,428 lookups
       per 1,000 cycles, because the slice registers its credit input.
     - medium
     - Seven entries per queue.
     - workload
   * - F1
     - Found in the review of the changed reset plan (rows F1 to F4): with
       the request tag reset by the management reset, access A is the first
       after that reset and carries tag 1. The core samples A, the
       management reset drops the request, and with ``clk`` slow enough the
       management side flushes and launches B, also with tag 1, before the
       core side, two edges after its sample, raises A's acknowledge. B
       completes with A's acknowledge and was never executed. The handshake
       model missed it because it acknowledged in the sampling edge.
     - medium
     - The core side ends an access without an acknowledge when the
       synchronized request falls before it raises the acknowledge. The
       model now has the RTL's two states between sample and acknowledge.
       At the specified clocks the case cannot occur, since the core
       finishes within about 8 ``clk`` cycles and the management side
       waits at least 6 ``mgmt_clk`` cycles.
     - the handshake model (``make model``), and its variant without the
       fix, which fails; mgmt_reset runs only at the specified clocks
   * - F2
     - The slice's shift constraints kept the raw-pin bound on ``rst_n``.
       Without an input delay in shift, the synchronizer's recovery and
       removal checks would be unconstrained endpoints.
     - low
     - ``rst_n`` is a held input in the slice's shift constraints, with
       the other held ports.
     - the constrained and sdc checks of sign-off in both modes
   * - F3
     - With the test bypass removed, a slice's reset is constant only five
       clocks after ``rst_n`` rises, not two, and four texts still
       described the bypass.
     - low
     - The specification, the interface and the shift constraints state
       the five clocks and no bypass.
     - scan shift of the routed netlists (``make scan-shift``)
   * - F4
     - The stage register was written inline in the top, so an
       asynchronous-clear flop stood outside the synchronizer wrappers.
     - low
     - ``rtu_reset_stage``, a wrapper of its own, kept off the scan chains
       like the synchronizers.
     - the crossings and structure checks of sign-off
   * - G1
     - Found in the review of the reset stages for every unit of the top
       (rows G1 to G4), a change that followed the first layout with
       stages for the slices alone, where the synchronizer's output still
       reached about 44,000 synchronous resets in one cycle (-145 ps at
       placement). Nothing placed the core reset synchronizer, and the
       placer would pull it to the ``rst_n`` pin on the west edge, about
       780 um from the farthest channel station: some 585 ps of arrival
       against about 595 ps allowed.
     - medium
     - The synchronizer is fenced with the configuration station in the
       middle of the spine (about 540 um from the farthest stage).
     - the top's routed timing and the sign-off slack check
   * - G2
     - core_in_reset can fall four ``mgmt_clk`` cycles after ``rst_n``
       rises, not three at most, since core-ready now rises a cycle later.
     - low
     - The interface says three or four. The bench's rule that an access
       after four cycles is served still holds at the worst phase; the
       bench tries only one phase of the clocks (listed as open).
     - core_reset
   * - G3
     - The assertion through the stages' clears is not timed, so a far
       unit can enter reset one ``clk`` edge after the others, and a
       credit pulse can leave in that cycle.
     - low
     - The specification and the interface say the first or second edge,
       and that a transfer in that cycle is abandoned with the partners,
       which are reset with ``rst_n``.
     - core_reset (mid-traffic)
   * - G4
     - The specification still said that flops take their reset from the
       synchronizer and that only the slices' stages are off the chains.
     - low
     - Corrected.
     - scan shift of the routed netlists
   * - K1
     - Found in the review of the changed clock plan (rows K1 to K4): the
       30 ps boundary budget gave 11 ps to the spread of both levels' port
       registers about their means, but the slice's own port-register skew
       is 21.9 ps, and in the flat run slice 3's gap holds at least 29 ps
       of spread about the means, so even a perfect trunk leaves the east
       slices at about 29 ps.
     - medium
     - None yet. The boundary spread stays listed with this cause; a split
       on measured figures or a branch of its own for the port registers
       is open.
     - ``make flat-timing`` (boundary spread)
   * - K2
     - The trunk's delay loop added whole stages only, overshot its target
       by 4.2 ps against a 4 ps share, and passed without a word when the
       pins came late, as after a slice re-layout.
     - medium
     - The last stage takes the clock buffer size nearest the target, and
       the flow stops when the pins' mean ends beyond the tolerance.
     - the top's clock tree stage
   * - K3
     - The slice view's ``max_clock_tree_path`` now gives the registers'
       mean, not the latest register, so the hand-off Liberty no longer
       brackets the insertion, and a chip tool that reads the arcs for
       latency would under-read by 26 to 47 ps.
     - low
     - The integration notes say that the arc is the mean and give the
       latest register's arrival beside it. A private copy for the tree
       builder is open.
     - ``make handoff`` (read, not checked by a tool)
   * - K4
     - The SRAM input-hold floor left out the 5% derates on clock paths
       that share no cell; at FF they take most of the offset back.
     - low
     - The specification states it: the offset is set for the read path
       and the input setup, and the input hold is bought with hold buffers.
     - the slice's routed hold and sign-off slack at FF
   * - K5
     - Found in the review of the routed clock balance (rows K5 to K18),
       which was held after the first layouts with it had been built: the
       pending rows for the top's setup and port-register skew were removed
       on the sign-off run of the layout of 02a2f8a, before the trunk trim
       and the stages for the slice-pin registers changed the layout again.
     - high
     - The rows stay removed only if the whole sign-off of the release layout
       passes those checks; its record says which.
     - sign-off ``slack`` and ``clocks`` in ``make signoff``
   * - K6
     - The routed repair_clock_tree after the trim may even out the skew that
       the trim and the port stages build, and nothing measures afterwards.
       In every build seen its round was undone.
     - medium
     - The top's routed ECO no longer runs it. The stages are kept from the
       repairs.
     - sign-off ``clocks``; ``make flat-timing`` (boundary spread)
   * - K7
     - The trim reports a late trunk or a column left apart but does not
       fail, where the tree stage's trunk fails beyond its tolerance (K2).
     - medium
     - None yet; the residuals are in the stage log and flat timing measures
       the boundary. Open.
     - ``make flat-timing`` (boundary spread)
   * - K8
     - With no column stage measured, a root stage was added whenever the
       pins were more than 4 ps early, so a 22 ps stage could leave them up
       to 17 ps late.
     - medium
     - A root stage is added only while the pins are early by more than half
       a stage, taken as measured in front of a column buffer or as 22 ps
       (``trunk_stage_delay``).
     - stage log of the routed ECO
   * - K9
     - Only the worst start point of each path into an output or a slice
       input is taken, so registers that reach a slice pin through a
       multiplexer (crossbar entries into ``xreq_data``) may stay early.
     - medium
     - None yet. The crossbar's ``xreq_data`` ports lead the remaining budget
       misses. Open.
     - ``make flat-timing`` (budgets)
   * - K10
     - A stage on a net that also drives buffers or gates would move a whole
       branch without measuring it.
     - medium
     - Such a net is left as it is and named in the stage log.
     - stage log of the global-route stage
   * - K11
     - The global-route repair timed the ports against the reference
       register's arrival as it was before the stages were added.
     - medium
     - The port delays are read again after the stages, and again after the
       trunk trim in the routed ECO.
     - the top's routed timing and sign-off ``slack``
   * - K12
     - Both steps size their stages at SS; a stage shrinks more than a wire
       detour at FF, so the delayed leaves sit early at FF.
     - low
     - None needed while sign-off's port-register skew passes at every corner
       (12.1 ps at FF on 02a2f8a).
     - sign-off ``clocks`` at every corner
   * - K13
     - Stage sizes are chosen by arrival alone, without the clock slew limit.
     - low
     - None needed while sign-off's clock slew passes (60 ps at TT).
     - sign-off ``clocks`` (slew)
   * - K14
     - The slice's insertion is read in three ways: the first table entry at
       the tree stage (185.7 ps), interpolated at the pins' slew in the trim
       (191.3 ps), and 194 ps in the specification.
     - low
     - The trim's figure binds, since it acts on the routed wires last. One
       shared reader is open.
     - stage logs
   * - K15
     - The trim's new nets get neither the trunk's non-default rule nor its
       layers.
     - low
     - None needed: each new net runs a few microns from a stage to the
       buffer beside it.
     - sign-off DRC and ``clocks``
   * - K16
     - The specification did not describe the routed balance.
     - low
     - Corrected (section Clocking).
     - read
   * - K17
     - The slice's global-route stage depended on the port step it never
       runs, so editing the step rebuilt the slice.
     - low
     - The dependency is removed.
     - make
   * - K18
     - A leaf still early after three stages appears only in the stage log.
     - low
     - None yet. Open.
     - sign-off ``clocks``
   * - L1
     - Found in a review of the sizing after release 1.0: the requirements
       state the size as placed, about 340,000 cells and 72 SRAMs, and
       describe a slice with five bucket banks and a 1,280-bit bucket read.
       Release 1.0 was built at twelve descriptors per bucket, chosen by the
       first synthesis count: six banks a slice, 80 SRAMs, 348,952 cells as
       placed (2.6% over). Ten gave 327,462 as placed (3.7% under) and the
       stated 72 SRAMs, and the SRAM count is a chip-level figure (memory
       test and repair, power, floorplan). On the present RTL and flow ten
       places 334,578 cells (1.6% under) and twelve 355,287 (4.5% over).
     - high
     - From release 1.1 the unit is built at ten, the plan's value, which
       changes the package's default after RTL freeze; twelve stays
       buildable as the configuration of release 1.0 by one make variable.
       The slice outline, the top's floorplan and the clock balance were
       redone for it (``runs/sizing.rst``, ``runs/ten_descriptors.rst``).
     - ``runs/sizing.rst``; both levels' sign-off at ten
   * - M1
     - Found while the interface's row on two requests for one channel was
       corrected: the matcher moves its pointers from the registered first
       iteration, two cycles after a grant, and a queue that holds a single
       request is not eligible in the cycle after it asked. With channel 5
       granting six credits and returning each three cycles after its
       request, hosts 1 and 2 each sending it a request every third cycle
       and host 0 a single request, host 0's request was not granted in
       2,500 cycles at 6 of 18 phase settings, in a simulation of the top's
       RTL outside the bench. The hotspot test saturates every host and sees
       fair shares, so it does not meet this case. A slice's accept pointer
       that rests on a channel for a fixed time fails in the same way on the
       accept side: with channels 2 to 5 holding their entries, channels 0
       and 6 freeing an entry every fourth cycle in 120 cycles of each 192,
       and host 4 keeping channel 0 busy, host 5's read to channel 0 was not
       sent in 20,000 cycles at one phase of the windows.
     - high
     - A channel's grant pointer stays on its slice while that slice's
       queue for the channel holds a request and has not been served by a
       first-iteration match, and then moves to the next slice with a
       request queued. A slice accepts the channel that it accepted least
       recently, from a full order per slice, so it declines a channel's
       grants at most 14 times in a row however the channels' credits are
       timed, and a channel that keeps its credits never grants and costs
       the others nothing. The bound in the interface specification, section
       "Requests that meet", follows from these rules and is counted in the
       cycles in which the channel has a free credit, with no limit on how
       late a channel frees its entries. It is derived by hand, not proved
       by a tool.
     - The latency run on the RTL and on the routed netlists: the lone
       request phases (22 cycles from the host port at most, where the
       matcher of ``0d1db80`` failed at two of three slots), the held
       channel phases (every read within 19 cycles, where the matcher of
       ``a3a7308`` never sent them), the turn order phases, which time each
       host's accepts between two channels that grant together against the
       rule, and the late credit phases, the failing case above swept over
       the phase of the windows for four host pairs, which the matcher of
       ``6bc6e47`` fails at two phases. ``make xbar-stress`` in CI runs the
       crossbar alone against held channels, every lone request setting,
       random traffic, late and bursty credits, the same failing case and
       an adversary that times its sends and credits from the pointers and
       orders, and holds every request to the bound; its fault run, the
       matcher of ``6bc6e47``, leaves the failing case's read unmatched.
       Latency, random_channels and hotspot give the rates. The lone request
       phases meet the failing case only while host 2's requests reach the
       crossbar a cycle after host 1's and channel 0's credit loop keeps its
       present stations, so a change of stations can blind them.

The changed clock plan (the top's slice clock trunk and the slice's SRAM clock
branches) was worked through these cases and found sound apart from rows K1
to K4: slice ports timed at the top, in the slice's view and flat with the
pins balanced to the registers' mean, which readers take the rewritten arcs,
the shift mode on the same trees, the trunk at FF, the boundary derates, and
a slice re-layout, which the top follows through its views.

The routed balance of the top's clocks (delay stages on the leaves of the
registers across ports and slice pins, and the trunk trim) was worked through
these cases and found sound apart from rows K5 to K18: the ``mgmt_clk``
domain and the crossings, which are bounded without clock latency, the shift
mode on the same tree, the clock gates above the stages, the cycle counts of
the reset release, the failure of either step on a design with no port path,
a net without registers or a pin off the trunk, and the stages kept from the
repairs.

The changed reset plan (a stage register beside each slice's ``rst_n`` pin, no
test bypass in the synchronizers, the bridge's tag reset) was worked through
these cases and found sound apart from rows F1 to F4: the staggered release
of the top and the slices (no credit, completion or configuration operation
can reach a slice before it leaves reset), a reset shorter than the stage
and synchronizer delays, a reset asserted with the clock stopped, initial
credits at the unit's ports, scan shift with the bypass removed, the static
timing of every reset path at both levels and flat, and the bridge with its
tag reset at the specified clocks.

The following were worked through and found sound: the sequencer's two-slot
order against lookups with the group-parity drain, the read and write of one
SRAM in consecutive slots, the admission limit against 10-bit counters, the
field widths, the slice's macro fit, the spine's track count, the pin counts
on every edge, the flight budget at SS, SRAM read and hold timing with an
early SRAM clock, and the latency of the worst path.

Every testbench run named here passes on the RTL of the landing commit. The
sign-off power and IR runs are part of each level's whole sign-off run; the
release records give their figures (``runs/release_1.0.rst``,
``runs/release_1.1.rst``).
