Protocol models
===============

The revoke and drain protocol and the register bridge handshake were model-checked in
Murphi before their RTL. There are three models in ``model/``. ``make -f model/Makefile model``
translates each with rumur, compiles the verifier with ``cc -O2 -mcx16``, runs it with two
threads and fails on any error or on a run longer than five minutes. It also builds the
variants named below from the same file by switching a constant.

Revoke messages
---------------

``revoke_messages.m`` holds the sequencer, two slices, the configuration bus, the
``cfg_done`` answers and the channels. Software writes COMMAND (revoke, invalidate, range
write for all slices, bitmap write for one slice), and a write while busy is refused and
changes nothing else. Each slice holds the range table (valid, epoch), the bitmap bit, the
group parity and the two counters of group 0. Hosts send reads and writes to two ranges of
group 0, and the channels return completions in any order.

Two slices suffice because the slices never talk to each other. The sequencer sends every
slice the same operation and waits for every answer, so two slices already give answers in
either order and one slice done while the other still drains.

A message that its receiver does not expect is an error: an operation reaching a slice
that still drains, a second answer before the first was taken, an answer from a slice that
owes none, and a completion whose counter is zero. The checks are:

- after done, no request of the retired epoch of the range, and no request of the retired
  parity of the group, is in flight in any slice, and no slice can tag a new request with
  the retired epoch;
- no write is accepted for a revoked range until its bitmap is written again;
- each counter equals the number of its requests in flight, so none underflows;
- the range tables and parities of all slices agree while no operation runs;
- from every state the running command can finish (rumur ``liveness``), and no state is
  stuck.

The two pipeline slots of an operation are one step here. The pipeline model checks that
step.

Slice pipeline
--------------

``slice_pipeline.m`` is one slice, one rule per clock cycle. The inputs of a cycle are a
host lookup at S1, an operation from the sequencer and one completion. It keeps S1 (input
and slot arbitration), S7 (range table and bitmap read, second slot's write), S8 (capture)
and S9 (accept, count and parity flip) with the range table entry (valid, epoch, owner), the
bitmap bit, the group parity, both counters and two ranges of one group. Stalls and
bypasses are only those of the plan: admission at S1 against the outstanding limit, the
operation's two slots taken back to back ahead of lookups, and the S8-to-S7 bypass that
gives the second slot the entry read by the first.

A reference state changes at once where an operation takes its first slot. Every lookup at
S9 is checked against it: lookups ahead of the first slot must see the old entry, bitmap
bit and parity, and lookups behind it the new ones. When the slice answers, that is
counter[g][old parity] is zero after the second slot has passed S9, no request admitted
before the first slot may be outstanding, of either range, and none of the retired epoch.

The variant that counts by the range's own epoch bit (``COUNT_BY_EPOCH_BIT``) is run with a
sustained host (``SUSTAINED``). Murphi has no fairness, so the host is modelled by its
effect: a range 1 request may complete only while another range 1 request has passed S9
after it, so the host always has one counted range 1 request outstanding. The model keeps
the class (epoch, parity, ahead of the operation) of the range 1 request counted last for
this. From every state the running operation must be able to finish (rumur ``liveness``,
which checks that a state with no operation is reachable from every reachable state).

With the group parity, range 1 requests counted after the flip go to the new parity, so
the old counter drains and the check passes. With the epoch bit, range 1 keeps epoch 0,
so after an operation that retires epoch 0 of range 0 every range 1 request lands in the
counter the drain waits for, and the check fails. ``make model`` fails if the variant
passes. An earlier form of the host, which let a range 1 request complete while a newer
one was still in S1 to S8, missed the fault, because the old counter reached zero for one
cycle before the newer request was counted.

Register handshake
------------------

``cfg_handshake.m`` holds the register port master, the bridge's ``mgmt_clk`` side, its
``clk`` side, the synchronizers in both directions and the two resets. Each clock edge is
one rule, so the two clocks run at any ratio. The signals across are these:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - crossing
   * - ``req``
     - management side
     - two flops on ``clk``, reset by ``rst_n``
   * - ``tag``
     - management side
     - none, stable while ``req`` is high, reset with ``req``
   * - held address, data and write enable
     - management side
     - none, stable while ``req`` is high, never reset
   * - ``ack``, ``ack_tag``, ``core_ready``
     - core side
     - two flops each on ``mgmt_clk``, reset by ``mgmt_rst_n``
   * - read data
     - core side
     - none, stable while ``ack`` is high, never reset

The management side waits three ``mgmt_clk`` edges after its reset and then for the
synchronized ``ack`` low. It starts a core access only with the synchronized
``core_ready`` high and ``ack`` low, toggling ``tag``. With ``core_ready`` low it
refuses the access at once, and it abandons a waiting access as refused when it sees
``core_ready`` fall. It completes only on the synchronized ``ack`` with a matching
``ack_tag``. The core side keeps ``core_ready`` low in reset, waits three ``clk`` edges
and then for the synchronized ``req`` low before raising it, serves each request once,
echoes the tag and drops ``ack`` when ``req`` falls. As in the RTL, the core side raises
``ack`` two ``clk`` edges after it samples the request, and ends the access without
``ack`` if ``req`` falls in between. Where an acknowledge and
``core_ready`` low arrive at the same edge, the access is refused.

Each synchronizer is modelled as its two flops. Because ``ack``, ``ack_tag`` and
``core_ready`` cross on separate synchronizers, the first flop of each may keep its old
value for one edge after its input changes, so the three bits can arrive one edge apart.
Either reset may be asserted at any time. It may be released only once the other side has
sampled it: ``rst_n`` once ``core_ready`` low has reached both flops on the management
side, and ``mgmt_rst_n`` once the dropped ``req`` has reached both flops on the core side.
This stands for the minimum reset width of three cycles of ``mgmt_clk``. The master is
reset with ``mgmt_rst_n`` and abandons its access.

Every access has a number, and a number is reused only after its record is cleared. The
checks are:

- no access is executed twice, and the held access a request carries has not changed
  since the core side sampled the request;
- a completed access was executed, and a completed read returns the data of its own
  access;
- a write refused to the master is never executed afterwards;
- every access started gets exactly one ``cfg_ack``;
- from every state, once resets stop, the master's access can complete (rumur
  ``liveness``), and no state is stuck.

Results
-------

Runs of ``make -f model/Makefile model`` on the shared build machine, two threads. Each row
is the make target's run under ``build/model/``.

.. list-table::
   :header-rows: 1

   * - run
     - constants
     - states
     - time
     - result
   * - ``revoke_messages``
     - 2 slices, 2 ranges, epoch mod 2, 2 requests in flight
     - 144,557
     - 10 s
     - pass
   * - ``slice_pipeline``
     - ``ADMIT_LIMIT`` 3, ``EPOCHS`` 2
     - 351,552
     - 110 s
     - pass
   * - ``slice_pipeline_sustained``
     - as above, ``SUSTAINED``
     - 351,552
     - 118 s
     - pass
   * - ``slice_pipeline_epoch_bit``
     - as above, ``SUSTAINED``, ``COUNT_BY_EPOCH_BIT``
     - 365,874
     - 153 s
     - fails as required (liveness)
   * - ``cfg_handshake``
     - ``IDS`` 3, ``FLUSH`` 3
     - 1,744,440
     - 7 s
     - pass

A first revoke model with epoch mod 4 and three requests in flight took 31 minutes
(3.1 million states), so it was cut to the size above. An earlier ``cfg_handshake``, in
which the core side acknowledged in the edge that sampled the request and the tag was not
reset, also passed with ``IDS`` 4 (13,928,992 states, 133 s), which is too close to the
limit for ``make model``; the present model has not been run at that size. Three numbers suffice because the one-bit tag aliases accesses two apart, and a
number that is reused has its record cleared, so a stale completion under a reused
number still fails the execution check.

Variants of ``cfg_handshake.m`` with one rule of the protocol changed also ran, to see
which rules the checks depend on. They are not part of ``make model``. The first two rows
were run on the present model; the rest on the earlier one, which acknowledged at once.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - core does not end an access whose ``req`` fell before ``ack`` (tag reset)
     - access acknowledged but not executed (case 3), after 470,863 states
   * - as above, with the tag not reset
     - access acknowledged but not executed, after 10,447 states

Variants on the earlier model:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - core raises ``core_ready`` without waiting for ``req`` low
     - refused write executed
   * - ``FLUSH`` 1 on both sides
     - refused write executed
   * - ``FLUSH`` 2 on both sides
     - pass
   * - ``rst_n`` released before ``core_ready`` low reaches both flops
     - refused write executed (case 6)
   * - ``mgmt_rst_n`` released before the dropped ``req`` reaches both flops
     - held access changes while its request crosses
   * - no abort on ``core_ready`` low while waiting
     - deadlock (case 5)
   * - start without the synchronized ``ack`` low
     - deadlock
   * - core read data register reset by ``rst_n``
     - read completes with zero data (case 7)
   * - acknowledge taken ahead of ``core_ready`` low at the same edge
     - pass
   * - management side skips its wait for ``ack`` low after reset
     - pass, because every start waits for it
   * - ``ack_tag`` not compared
     - pass

Counterexamples
---------------

Each of these is a testbench case, written as events at the ports.

1. Epoch bit counting holds the drain. Software writes range 0 and range 1 (same group)
   valid with host 0 as owner. Host 0 sends two reads of range 1, and software writes
   INVALIDATE (or REVOKE) of range 0 in the same cycle as the second read. Host 0 then
   keeps sending range 1 requests, and the channel returns each range 1 completion only
   after the next range 1 request has left the slice on ``chan_req_valid``. The bench
   checks that COMMAND_STATUS done rises. Counting by the range's epoch bit, it never does.
2. Management reset during an access. The master starts read A, the core side samples
   the request, and ``mgmt_rst_n`` falls for three ``mgmt_clk`` cycles. After it rises the
   master starts read B in the first cycle it may. B must complete with B's data, and A
   is never acknowledged.
3. Stale acknowledge after a management reset. As case 2, but A is the first access
   after a management reset, so that A and B both carry tag 1 (the tag is reset with the
   request). B must complete with its own data. With a slow ``clk`` this case needs the
   core side to end an access whose request fell before it raised ``ack``; without
   that, the model finds B acknowledged by A's ``ack`` (an access completed that was not
   executed).
4. Core leaving reset while an access starts. ``rst_n`` rises, and the master raises
   ``cfg_req`` for a write to CONTROL while MGMT_STATUS still shows core_in_reset, and
   again in the first ``mgmt_clk`` cycle after it clears. Each access is either refused
   (``cfg_ack`` with refused_access set, CONTROL unchanged) or completed (CONTROL
   written), and every later access completes.
5. Core reset while an access waits. A write to CONTROL is started, and ``rst_n`` falls
   for three ``mgmt_clk`` cycles before the core side answers, with the master keeping
   ``cfg_req`` high. The access is acknowledged as refused, core_reset_seen and
   refused_access are set, and CONTROL reads its reset value afterwards.
6. Core reset just after it left reset. ``rst_n`` rises, and as soon as MGMT_STATUS
   shows core_in_reset clear, ``rst_n`` falls again for exactly three ``mgmt_clk`` cycles.
   A write to CONTROL starts in the cycle in which ``rst_n`` falls. If it is refused,
   CONTROL must keep its reset value. A shorter pulse, which the specification forbids,
   lets the core execute the refused write.
7. Core reset at the acknowledge. Software writes CONTROL to a known value and reads it.
   ``rst_n`` falls in each ``clk`` cycle from the one before the core's acknowledge to two
   ``mgmt_clk`` cycles after it, one run for each. The read returns the written value with
   refused_access clear, or zero with refused_access set, and never zero with
   refused_access clear.

Decisions for the specification
-------------------------------

- The parity flips in S9 of the second slot. A lookup counts under the parity it finds in
  S9, and the slice answers from the registered counter in a later cycle.
- The second slot writes the entry captured by the first slot in S8 with the epoch
  incremented, so a range write can never fall between the two slots.
- A range write writes the epoch software gives. Software must write back the epoch it
  read, because an older epoch would admit requests that a drain has retired, and a range
  write never flips a parity or waits for a drain.
- A command latches its staging data when it is accepted.
- The register bridge follows the handshake above. It needs no ratio between ``clk``
  and ``mgmt_clk``.
- ``rst_n`` and ``mgmt_rst_n`` are each held low for at least three ``mgmt_clk`` cycles,
  and both clocks run during either reset. The model fails with a shorter reset.
- Both sides wait at least two edges of their own clock after reset before they use a
  synchronized value. The design uses three.
- The core's read data register is not reset. It changes only when the core serves a
  read, and it holds its value while ``ack`` is high and through a core reset, because the
  management side can still take the acknowledge after the core has entered reset.
- An acknowledge with a matching tag that arrives at the same ``mgmt_clk`` edge as
  core_in_reset is refused. The other order also passes, so the choice only fixes what
  the testbench expects.
- With the stated reset widths the model passes without the tag comparison. The tag is
  kept, and no case in the testbench depends on it.

What the models leave out
-------------------------

- Stages S2 to S6 and S10, which read and write none of this state, and the bucket
  descriptors, which the protocol never changes.
- More than one range group, since groups share nothing; operations target range 0 only.
- The counter width and the 1,023 limit, shrunk to three admitted lookups; epochs modulo 2.
- One completion a cycle instead of two.
- Core reset during a revoke, which abandons every transfer on both sides of every link.
- The sustained host is modelled by its effect on completion order, not by a schedule
  of requests.
- The register decode behind the bridge; an access is executed in one core edge.
- Accesses to ID and MGMT_STATUS, which never cross, and the sticky status bits.
- Resets shorter than the minimum, and clocks that stop during a reset.
- Metastability beyond a first flop that resolves to its old value for one edge.
