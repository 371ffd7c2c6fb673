Mutation runs
=============

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and 14 of them.
The top's draw covers every module, the slice's draw only the slice's modules, with all eight copies of the slice mutated alike.

First draw
----------

The first runs (``signoff run ... --only mutants``, the bench of commit ``bbab32b``) gave:

=========  ==================  ==================
Level      All modules (26)    Control logic (14)
=========  ==================  ==================
rtu_top    17 of 30            17 of 20
rtu_slice  20 of 30            15 of 20
=========  ==================  ==================

Most survivors sat in the outstanding counters of ``rtu_epoch_count``: the test for a count of one, the saturation of two completions in one cycle, the reset of a single counter and the underflow flag of a single counter.
The bench saw the counters only through the drain of a revoke and through the underflow bit, and it exercised few of the 32 counters of each slice.
Others sat in the bucket bank's slot decode, the range table's high half, the SEC-DED decode of single descriptor positions, the bucket index at high bucket shifts, and the chunk span at high chunk shifts.

Better tests
------------

The bench now does the following, all at the ports:

- The revoke run sends bursts to every range group of every slice in both parities, returns two completions a cycle, adds completions that match no request, and revokes every group twice so that both parities must drain. The underflow bits are expected where the unmatched completions go and checked to be clear everywhere else, and CORE_STATUS is checked at the end of every run.
- The ecc run puts a double error alone in its bucket in every slot of every slice, and single errors in every slot.
- The edges run sweeps bucket_shift from 0 to 40 on all slices, with index bits of all ones and all zeros, and adds chunk shifts 13, 20, 27 and 31, alternating bitmaps, interleave 32, and descriptors with reserved bits set.
- Range 255 is read back from all eight slices.
- The reference model no longer accepts the oldest table version it keeps for a request sent after later writes, which had let one mutant pass.

Final runs (``signoff run ... --only lock,design,bench,mutants`` at commit ``c9b5162``, twelve descriptors per bucket):

=========  ==================  ==================  =========================
Level      All modules (26)    Control logic (14)  Verdict
=========  ==================  ==================  =========================
rtu_top    21 of 30            18 of 20            open (listed in pending)
rtu_slice  26 of 30            19 of 20            passes
=========  ==================  ==================  =========================

Three of the top's catches are hangs, which count as caught.

Survivors judged unobservable
-----------------------------

Each of these was read in the RTL and traced to the ports. The design is unchanged.

- ``rtu_xbar`` queue readiness, constant in the default arm: a queue in that state always holds at least one entry, so ``count >= 0`` and ``count >= 1`` never differ there.
- Capture and slot enables of the bucket bank and the S4 gate stuck at 1: every consumer samples in the cycle after the intended load, so the extra loads are never used.
- The bridge's CORE_ACCESS state code: the access detours through the flush and takes six more cycles (52 against 46), and no access time is specified. The stray acknowledge it raises after a core reset cannot match a request.
- An inverted clock on one crossbar queue entry's gate: the entry loads the same data half a cycle early and is read two cycles later at the earliest.
- A compare gate's enable in a descriptor checker stuck at 1: the compare result is only used in the cycle the gate would have loaded it anyway.
- ``rtu_xbar`` line 49 in the matcher ECO's patched RTL of ``73b22cd``, where the round-robin pick serves an accept pointer's update: the mutant makes the wrapped pick take channel 7 only when a lower channel is also a candidate (the net that it inverts, traced in the mutated netlist that sign-off writes, is the OR of candidates 0 to 6). The wrapped pick is used only when no candidate lies at or after the channel that follows the pointer. The pointer is one channel from reset on, since each update is a rotation of it or a pick from a set that is not empty, so channel 7 always lies at or after that channel and is never a candidate of the wrapped pick. The mutant changes no state that the design can reach; this was read in the RTL, not proved by a tool.

Accept order draw
-----------------

The whole sign-off of the ECO's top on the layout of ``3e39fa5`` (the matcher whose slices accept the
least recently accepted channel) drew again from the patched RTL: 26 of 30 over all modules and 19 of
20 in control logic. The survivors are the queue readiness compare (2), the bucket bank's capture
enable (9), an inverted clock of a crossbar entry (14) and the S4 gate (90), all judged above, and a
new one in the second iteration's accept (23, ``rtu_xbar`` line 87): an offer stuck at 1 in the
order compare, so a channel that does not grant in the second iteration still blocks one ranked below
it. Such a match moves to a later batch, which none of the top bench's checks sees. The
crossbar stress bench now holds every second-iteration accept to its own copy of the slice's order
(``1fc1ad9``), and a copy of the crossbar with this mutant fails there (30,949 of 33,601 checked
accepts missed); sign-off's draw runs only the top's bench, so it still counts 23 as a survivor.

Still open
----------

- The count-of-one test of slice 3's counter 5 needs two completions in one cycle at a count of one. The bursts aim at it, but the completion router does not pair the last two completions there, and the bench still passes under that mutant.
- The top stays under the bar of 26 over all modules, and its miss stands in ``signoff/pending``. The slice meets both bars.

Directed tests for the survivors
--------------------------------

The top's draw left four survivors beside the five traced above, and one more in control logic.
Only the counter was listed before.
Each sits in one slice and one slot, counter or table half that the earlier runs do not reach:

- The count-of-one test of counter 5 (group 2, parity 1) in slice 3.
- An inverted write-data bit (55) of bucket bank 5 in slice 7, which gives slot 10 a second error after every write.
- The correction of descriptor bit 12 in slot 11 of slice 5, applied at the wrong syndromes.
- The uncorrectable flag of slot 4 in slice 1, raised for single errors instead of double ones.
- The high half of the range table in slice 5, written on range reads instead of range writes (control logic).

Two runs were added to the bench, at both levels:

- ``count_of_one``: slice k counts reads to group k-1 mod 16, a group that the bursts of the revoke run leave out of that slice. Each slice holds one read in its channel, and the bench releases that completion in the same cycle as a completion for no request on the next channel. The router queues both in one cycle and hands them to the slice as a pair, so the counter takes two completions at a count of one. CORE_STATUS must then show an underflow in every slice (Requests that meet, in the interface specification), and a revoke of each group must finish at once. Both parities are run.
- ``slot_errors``: every slot of every slice holds a descriptor with one single error, at twelve data positions rotated by slice, so that each slot sees eight of them. Reads and writes at the base and at the bound show a missed or a wrong correction. A range entry with its reserved bits set is written, and bits 127:64 are read back from every slice.

Results (``signoff run signoff/rtu_top.toml -j 4 --only lock,design,bench,mutants``, and the same for ``signoff/rtu_slice.toml``); the draw did not move:

=========  ======  ================  ==================  ========
Level      Bench   All modules (26)  Control logic (14)  Verdict
=========  ======  ================  ==================  ========
rtu_top    before  21 of 30          18 of 20            open
rtu_top    after   25 of 30          19 of 20            open
rtu_slice  before  26 of 30          19 of 20            passes
rtu_slice  after   27 of 30          19 of 20            passes
=========  ======  ================  ==================  ========

The mutation check took 24 minutes at the top and 11 at the slice, at four threads on a shared machine.
The new runs take 3,484 and 8,402 cycles (1.4 s and 2.9 s), most of it in register accesses of about 46 cycles each.
All twelve runs took 38.8 s together at the top and 39.8 s at the slice, close to the 40 s that keeps the mutation and netlist checks short, so the counter run tests one group in each slice rather than all sixteen.

At the top, exactly the five survivors traced above remain over all modules (crossbar readiness, the bucket bank's capture and single-read enables, the bridge's CORE_ACCESS code and the crossbar entry clock), with the S4 gate in control logic.
The bridge's detour was confirmed in simulation: register accesses average 50 cycles against 45, and every check passes.
The top therefore stays one mutant under the bar, and its row in ``signoff/pending`` gives these figures.
A further catch would need a stated register access time, which the interface specification does not give.

At the slice, the correction of bit 84 in slot 1 is now also caught.
The survivors left there are the compare gate of slot 11 (traced above), bit 4 of the slice's check-bit register stuck at 0, bit 26 of the pool offset in the translation and the reset of the outstanding counters; these were not looked into.

Survivors probed again
----------------------

The draw on a fresh build (``signoff run signoff/rtu_top.toml -j 6 --only lock,design,bench,coverage,mutants``, commit ``83d9166``) is the same: 25 of 30 and 19 of 20, with the six survivors above.
They were probed once more before the miss was accepted.

- Port traces. Five copies of the RTL were made, with one survivor's change written in each: the crossbar's readiness compare at ``>= 0`` in the default arm, the inverted clock on the gate of entry 5 of the queue from slice 3 to channel 0, and, in all eight slices rather than one, the bucket bank's capture enable at 1, its single-read enable at 1 and the S4 gate's enable at 1. Each copy and the unmodified RTL ran all twelve bench runs in Verilator with every signal of the bench's top traced, which includes every port of ``rtu_top``. All 60 traces of the copies are identical to the unmodified ones, byte for byte, and every run passes. A copy with a caught mutant written in (slice egress ``return_valid`` inverted) differs from the first traced cycle of its effect and fails nine of the twelve runs, so the comparison does see a change at the ports. No stimulus of the twelve runs reaches a port through these five changes, in line with the readings above.
- Crossbar entry clock. An entry that loads half a cycle early could only be seen if it were written in the cycle its old content is read. That needs one more request in the queue than the slice holds credits for, because the credit of the entry being read is still out. The link rules make it unreachable.
- Bridge state code. At the stated clock periods the request leaves the management side two ``mgmt_clk`` cycles after ``cfg_req`` is sampled, the core answers within five ``clk`` cycles (3.4 ns), and the acknowledge is back before the third ``mgmt_clk`` edge, so ``cfg_ack`` rises at the fifth edge in simulation (measured on the traces above: every core access of the revoke, workload and core_reset runs outside the first eight edges after a reset, 590 in all, at the fifth edge, and ID and MGMT_STATUS at the first). The mutant's detour adds six ``clk`` cycles, so it answers at the sixth. In silicon the crossing is bounded to one ``clk`` period each way and the request's synchronizer may resolve a cycle late, so the sixth edge is also a correct answer of the unmodified design. An access time that silicon is sure to meet therefore does not separate the mutant, and one that did would state a simulation artefact as a port property. The register port's wording stays as it is (no time limit).
- Proof time. The tool replaces a mutant that it proves changes no output. A run with the top's ``patience`` raised from 3 to 10 (a scratch copy of the configuration, not committed) kept the same limits of 20 s and 127 s of CPU on its proofs and gave the same 25 of 30, so the proofs stay undecided on a design of this size.

The top's miss therefore stands: 25 of 30 against 26.
A catch would need a change to the design or the draw, which the project does not make.

Activity check
--------------

Three of the top's survivors change only activity: the bucket bank's single-read enable held at 1, its capture enable held at 1 and the S4 gate's enable held at 1.
The bucket banks' reads are most of the slice's power, so the specification states when each bank and clock gate may be enabled (Activity) and the bench checks the banks.

- The SRAM models (the macros' own models, which sign-off simulates) count their enabled cycles and their writes under the cell's instance path, which the netlists keep. The bench may not bind monitors inside the design, so the counts live in the models.
- The bench counts, for each slice, the lookups that ended (channel requests and rejects) and the operations that the sequencer took, by kind and, for descriptors, by bank. At every quiet point (the end of each drain, once the links are ready after a reset, and the end of the run) it compares every count with what these ask for and opens a new window. A window with a core reset in it is not judged.
- Each slice must show its ten memories, so a renamed cell fails the run rather than dropping out of the check.
- Clock gates are not counted. A first version counted their pulses in an own model of the kit's clock gate, which sign-off would then have simulated in place of the kit's model; sign-off's ``[sim]`` models are for delay lines, oscillators and own cells, so that part was taken out, and the capture-enable and S4-gate survivors are not caught.

Each survivor's change was written into a copy of the RTL outside the repository, in all eight slices, and the bench ran in the simulator (top ``rtu_tb``, the models, the design's and the bench's files of ``designs/rtu_top.json``, ``+test=workload`` and ``+test=mixed``) with the first version of the check:

=====================================================  ========  =====  =====================================================================================================================
Copy                                                   workload  mixed  First message (workload)
=====================================================  ========  =====  =====================================================================================================================
unmodified                                             pass      pass
``capture = 1'b1 || (s2_kind == SLOT_DESC_READ)``      fail      fail   ``u_slice_0.u_bucket_bank.g_bank[0].u_capture_gate.u_icg enabled in 4881 cycles with 0 writes, expected 1100 with 0``
``single_read = (s1_kind == SLOT_DESC_READ) || 1'b1``  fail      fail   ``u_slice_0.u_bucket_bank.g_bank[0].u_sram.u_ram enabled in 3823 cycles with 1 writes, expected 1102 with 1``
``u_s4_gate`` enable ``1'b1``                          fail      fail   ``u_slice_0.u_s4_gate.u_icg enabled in 4881 cycles with 0 writes, expected 1100 with 0``
=====================================================  ========  =====  =====================================================================================================================

Each failing run ends with ``$error`` and exit code 1. Of the three, only the single-read copy changes a memory's count, so only it is caught by the check as it stands.

The mutation check with the memory check alone (``signoff run signoff/rtu_top.toml -j 10 --only design,bench,mutants --out build/signoff/mut_top``, commit ``0379d04``, which also holds the bridge's changed core side): 27 of 30 over all modules (bar 26) and 19 of 20 in control logic (bar 14), so the top's row in ``signoff/pending`` is removed.
The survivors left are the crossbar's readiness compare (2), the bucket bank's capture enable (9), the inverted clock of a crossbar entry (14) and, in control logic, the S4 gate (90).
The bridge's CORE_ACCESS survivor of the earlier draws is caught now, since the core side leaves CORE_ACCESS for CORE_IDLE when the request has fallen.
With the first version of the check (clock gates counted), the top caught 27 of 30 and 20 of 20 and the slice 28 of 30 and 19 of 20; with the memory check alone the slice catches 27 of 30 and 19 of 20 (its run in ``make signoff`` on ``2cb9802``), and the top 27 of 30 and 19 of 20 again in its whole run on that layout.
