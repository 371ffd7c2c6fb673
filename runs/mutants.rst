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

Still open
----------

- The count-of-one test of slice 3's counter 5 needs two completions in one cycle at a count of one. The bursts aim at it, but the completion router does not pair the last two completions there, and the bench still passes under that mutant.
- The top stays under the bar of 26 over all modules, and its miss stands in ``signoff/pending``. The slice meets both bars.
