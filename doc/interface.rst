Waratah-RTU interface
=====================

Waratah-RTU takes host requests on eight credited host links, checks each
against its range descriptors, range table and ownership bitmap, and sends it
translated to one of eight memory channels or returns a reject to its host.
Completions from the channels are counted so that a range can be revoked and
its old traffic drained. Software configures the unit through a register port
on its own clock.

This document states what is seen at the ports and registers of the two
levels, ``rtu_top`` and ``rtu_slice``. The testbench and its reference model
are written from it. Field positions and codes are those of
``rtl/rtu_pkg.sv``.

Unless stated otherwise a cycle is a ``clk`` cycle, a line is 64 bytes, and a
line address is 46 bits wide. A time given as N cycles after a reset rises
counts the rising edges of the named clock that follow the rise, the first
being cycle 1. Link ``k`` of a packed vector of link width ``W`` occupies
bits ``[W*k+W-1 : W*k]``, and host link ``k`` belongs to slice ``k``.


Top ports
---------

An input budget is how long after the clock edge the partner may take to
bring a signal to the pin. An output budget is how long before the next edge
the partner needs it. All minimum delays are zero.

.. list-table:: ``rtu_top`` ports
   :header-rows: 1
   :widths: 18 6 8 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 680 ps
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, shared with every link partner
   * - ``mgmt_clk``
     - in
     - 1
     -
     -
     - Management clock, 4 ns, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     -
     - Management reset, active low, shared with the register port master
   * - ``host_req_valid``
     - in
     - 8
     - clk
     - 340 ps in
     - One host request on link k in this cycle
   * - ``host_req_data``
     - in
     - 8 x 96
     - clk
     - 340 ps in
     - Host request
   * - ``host_req_credit``
     - out
     - 8
     - clk
     - 340 ps out
     - One ingress entry of slice k freed
   * - ``host_rej_valid``
     - out
     - 8
     - clk
     - 340 ps out
     - One reject to host k in this cycle
   * - ``host_rej_data``
     - out
     - 8 x 24
     - clk
     - 340 ps out
     - Reject
   * - ``host_rej_credit``
     - in
     - 8
     - clk
     - 340 ps in
     - One reject buffer entry of host k freed
   * - ``chan_req_valid``
     - out
     - 8
     - clk
     - 300 ps out
     - One translated request to channel k in this cycle
   * - ``chan_req_data``
     - out
     - 8 x 88
     - clk
     - 300 ps out
     - Channel request
   * - ``chan_req_credit``
     - in
     - 8
     - clk
     - 300 ps in
     - One request buffer entry of channel k freed
   * - ``chan_cpl_valid``
     - in
     - 8
     - clk
     - 270 ps in
     - One completion from channel k in this cycle
   * - ``chan_cpl_data``
     - in
     - 8 x 24
     - clk
     - 270 ps in
     - Completion
   * - ``chan_cpl_credit``
     - out
     - 8
     - clk
     - 270 ps out
     - One completion entry for channel k freed
   * - ``cfg_req``
     - in
     - 1
     - mgmt_clk
     - 1.6 ns in
     - Register access request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - mgmt_clk
     - 1.6 ns in
     - 1 for a write, held with ``cfg_req``
   * - ``cfg_addr``
     - in
     - 16
     - mgmt_clk
     - 1.6 ns in
     - Byte address, held with ``cfg_req``
   * - ``cfg_wdata``
     - in
     - 32
     - mgmt_clk
     - 1.6 ns in
     - Write data, held with ``cfg_req``
   * - ``cfg_ack``
     - out
     - 1
     - mgmt_clk
     - 1.6 ns out
     - Access done
   * - ``cfg_rdata``
     - out
     - 32
     - mgmt_clk
     - 1.6 ns out
     - Read data, valid while ``cfg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in scan: opens the clock gates, 0 in functional operation
   * - ``scan_in``
     - in
     - 36
     - shift
     - shift constraints
     - Chains 0 to 2 on ``clk``, 3 on ``mgmt_clk``, 4+4k+j slice k chain j
   * - ``scan_out``
     - out
     - 36
     - shift
     - shift constraints
     - Chain outputs, numbered as ``scan_in``

In shift mode both clocks run at 5 ns from their own pins with ``scan_en`` and
``test_mode`` at 1.


Links and credits
-----------------

A link moves one transfer in a cycle in which its ``valid`` is 1, with the
data in the same cycle. The sender keeps a credit counter, sends only while it
holds a credit and spends one per transfer. The receiver returns a one-cycle
pulse on the link's ``credit`` for each buffer entry it frees. Pulses of one
link may come in consecutive cycles.

.. list-table:: Links at the unit's ports
   :header-rows: 1
   :widths: 16 12 30 42

   * - Link
     - Sender
     - Receive buffer
     - Credits after ``rst_n``
   * - Host request k
     - host
     - ingress queue of slice k, 16 entries
     - The host's counter starts at 0. Slice k sends 16 pulses, one a
       cycle, once its table clearing has ended, so never earlier than 256
       cycles after ``rst_n`` rises.
   * - Reject k
     - unit
     - host's reject buffer, at most 31 credits
     - The unit's counter starts at 0. The host sends its initial pulses.
   * - Channel request k
     - unit
     - channel's request buffer, at most 31 credits
     - The unit's counter starts at 0. The channel sends its initial pulses.
   * - Completion k
     - channel
     - completion queues of the unit, 8 credits per channel
     - The channel's counter starts at 0. The unit sends 8 pulses, the
       first no earlier than 16 cycles after ``rst_n`` rises.

A link partner that receives sends its first initial pulse no earlier than
16 cycles after ``rst_n`` rises, and never grants more than 31 credits in all.
A slice frees an ingress entry, and pulses ``host_req_credit``, when the
request is admitted to its first pipeline stage, directly or from the queue.

``rst_n`` resets the link partners together with the unit, so both ends of
every link restart and transfers in flight are abandoned. Apart from the
synchronizers, the unit's flops have a synchronous reset, so outputs go idle
at the first or second ``clk`` edge after ``rst_n`` falls, and a transfer in
that cycle is abandoned. No port accepts a
transfer or returns a credit while the logic behind it is in reset. A
transfer that arrives then is dropped, which a partner that keeps the rules
above never causes.

A host's requests to one channel leave on that channel in the order in which
they arrived, and a host's rejects return in the order of their requests.
The unit keeps no other order: requests of one host to different channels,
and requests of different hosts to one channel, may leave in any order.


Formats
-------

.. list-table:: Host request, 96 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - Opcode: 0 read, 1 write
   * - 6:1
     - Length in lines minus one
   * - 18:7
     - Host tag
   * - 64:19
     - First line
   * - 95:65
     - Reserved, ignored

.. list-table:: Reject, 24 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 11:0
     - Host tag of the request
   * - 15:12
     - Reason (see `Reject reasons`_)
   * - 23:16
     - Range number of the hit descriptor for reasons 5 to 9, otherwise 0

.. list-table:: Channel request, 88 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - Opcode, as in the host request
   * - 6:1
     - Length in lines minus one, as in the host request
   * - 52:7
     - Translated first line
   * - 72:53
     - Completion tag
   * - 80:73
     - Epoch of the range entry
   * - 87:81
     - Zero

.. list-table:: Completion tag, 20 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 11:0
     - Host tag
   * - 12
     - Group parity under which the request was counted
   * - 16:13
     - Range group, bits 7:4 of the range number
   * - 19:17
     - Slice

.. list-table:: Completion, 24 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 19:0
     - Completion tag, as sent in the channel request
   * - 23:20
     - Status, ignored by the unit


Lookup
------

A slice handles each request in these steps. All arithmetic on lines is
unsigned.

#. The last line is ``first + length field``, computed in 47 bits.
#. The bucket is ``first[BUCKET_SHIFT+5 : BUCKET_SHIFT]``, with
   ``BUCKET_SHIFT`` from CONTROL.
#. The bucket holds ``DESC_PER_BUCKET`` descriptors (ten in this build). Slot
   ``s`` lies in bucket bank ``s/2``, in row bits 127:0 for even ``s`` and
   255:128 for odd ``s``. All slots are checked and corrected with the code
   below.
#. The hit is the lowest-numbered slot whose corrected descriptor is valid
   with ``base <= first`` and ``last <= bound``.
#. The hit's range number selects the range table entry and the slice's
   bitmap row.
#. The request is rejected with the first reason below that applies.
   Otherwise it is accepted and counted.
#. The translated first line is ``(first + pool offset) mod 2^46``. The
   channel is ``translated[P+2 : P]``, with ``P`` the interleave from
   CONTROL. The channel request carries the range entry's epoch and a
   completion tag made of the slice number, the range group, the group's
   current parity and the host tag.

Reject reasons
~~~~~~~~~~~~~~

Reasons are listed in priority order. Reads are checked for reasons 1 to 6
only. In the chunk checks ``base`` is the hit descriptor's base line and
``k`` is the range entry's chunk shift.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Code
     - Name
     - Condition
   * - 1
     - WRAP
     - Bit 46 of the last line is set (the request runs past line 2^46-1)
   * - 2
     - CROSS_4K
     - ``first[45:6] != last[45:6]`` (the request crosses a 64-line block)
   * - 3
     - ECC
     - Any descriptor of the bucket is uncorrectable, whatever its valid bit
       and whether or not another slot hits
   * - 4
     - MISS
     - No valid descriptor contains the request
   * - 5
     - PERMISSION
     - The hit lacks read permission for a read, or write permission for a
       write
   * - 6
     - RANGE_INVALID
     - The range entry's valid bit is clear
   * - 7
     - NOT_OWNER
     - A write from a slice that is not the range entry's owner
   * - 8
     - CHUNK_RANGE
     - A write whose last chunk ``(last - base) >> k`` is above 127
   * - 9
     - CHUNK_DENIED
     - A write for which any bitmap bit from chunk ``(first - base) >> k`` to
       chunk ``(last - base) >> k`` is clear

Rejected requests are not counted and produce no channel request. A
correctable descriptor is used corrected, and the stored row is left as it
is.


SEC-DED code
------------

Descriptors carry an extended Hamming (128,120) code. The codeword positions
are 1 to 127 plus an overall parity bit.

* Check bit ``c[i]`` (``i`` = 0 to 6) sits at position ``2^i`` and is stored
  in descriptor bit ``120+i``.
* Data bit ``d[j]`` is descriptor bit ``j`` (``j`` = 0 to 119). The data bits
  fill the positions that are not powers of two in increasing order, so
  ``d[0]`` is at position 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7,
  ``d[4]`` at 9 and ``d[119]`` at 127.
* ``c[i]`` is the XOR of every data bit whose position has bit ``i`` set.
* Descriptor bit 127 is the XOR of bits 126:0, so a codeword has even
  weight.

On a read the syndrome ``s[6:0]`` is the recomputed check bits XOR the stored
ones, and ``p`` is the XOR of all 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Syndrome
     - Result
   * - ``s = 0``, ``p = 0``
     - Clean
   * - ``p = 1``
     - Single error, corrected. A nonzero ``s`` names the flipped position,
       and ``s = 0`` means bit 127 flipped. A flipped check position leaves
       the data as stored.
   * - ``s != 0``, ``p = 0``
     - Uncorrectable

The all-zero row is a codeword with the valid bit clear. A descriptor write
computes the check bits unless the command's raw bit is set, in which case
bits 127:120 are written as given in DATA3[31:24].


Tables
------

.. list-table:: Descriptor, 128 bits, two to a bucket bank row
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - Valid
   * - 46:1
     - Base line
   * - 92:47
     - Bound line, inclusive
   * - 100:93
     - Range number
   * - 101
     - Read permission
   * - 102
     - Write permission
   * - 119:103
     - Reserved, stored and read back, covered by the code
   * - 127:120
     - Check bits

.. list-table:: Range table entry, 128 bits (bank 0 holds 63:0)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - Valid
   * - 46:1
     - Pool offset in lines, a multiple of ``2^P``
   * - 49:47
     - Owner host port
   * - 57:50
     - Epoch
   * - 62:58
     - Chunk shift ``k``
   * - 127:63
     - Reserved, stored and read back

The bitmap row of range ``r`` holds 128 bits, chunks 0 to 63 in bank 0. Bit
``c`` set means chunk ``c`` of the range is writable from this slice's host.
A range is ``128 * 2^k`` lines long, so chunk ``c`` covers lines
``base + c*2^k`` to ``base + (c+1)*2^k - 1``. Chunks count from the hit
descriptor's base, so every descriptor of a range that spans several buckets
carries the range's own base line.

All slices hold the same range table, written by broadcast. Descriptors and
bitmaps are written per slice.

After its reset ends, each slice writes zeros to all rows of all tables
(256 slots) and shows this as its clearing bit in CORE_STATUS. It returns its
initial host credits only after clearing ends.


Latency and throughput
----------------------

Latency is the number of cycles from the cycle in which a request is valid at
``host_req_valid[k]`` to the cycle in which its translation is valid at
``chan_req_valid[c]``. It is at most 20 for every pair of ``k`` and ``c``
when nothing contends: no other request for channel ``c`` is waiting, the
unit holds a credit for channel ``c``, slice ``k`` has no configuration
operation and its egress queue is empty. Rejects have no stated bound.

Each slice accepts one lookup per cycle while no configuration operation
targets it, so the unit sustains eight lookups per cycle (8,000 per 1,000
cycles) when each host sends to a different channel. With all hosts sending to
uniformly random channels it sustains at least 6,800 lookups per 1,000
cycles.


Register port
-------------

The port is a four-phase handshake on ``mgmt_clk``:

#. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` and holds them.
#. The unit raises ``cfg_ack`` when the access is done, with ``cfg_rdata``
   valid for a read.
#. The master drops ``cfg_req``.
#. The unit drops ``cfg_ack``.

A new access may start in the cycle after ``cfg_ack`` is seen low. Each
access gets exactly one ``cfg_ack``, and a read returns the data of its own
address. ``cfg_rdata`` is 0 while ``cfg_ack`` answers a write or a refused
access. The port sets no time limit on an access.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
An unmapped address reads 0 and ignores writes, and so do the read-only
registers and fields. ID and MGMT_STATUS live in the
``mgmt_clk`` domain and always answer. All other addresses, unmapped ones
included, are served by the core and are refused while the core is in reset
(see `Resets`_).

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 22 12 48

   * - Address
     - Name
     - Domain
     - Access
   * - 0x0000
     - ID
     - mgmt
     - RO
   * - 0x0004
     - MGMT_STATUS
     - mgmt
     - RO, W1C bits
   * - 0x0010
     - CONTROL
     - core
     - RW
   * - 0x0014
     - CORE_STATUS
     - core
     - RO
   * - 0x0020 to 0x002C
     - DATA0 to DATA3
     - core
     - RW
   * - 0x0030
     - COMMAND
     - core
     - W, reads the last accepted command
   * - 0x0034
     - COMMAND_STATUS
     - core
     - RO, W1C bit
   * - 0x0040 to 0x004C
     - RDATA0 to RDATA3
     - core
     - RO

In the tables below, bits that are not listed read 0 and ignore writes.

.. list-table:: ID (0x0000)
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 31:0
     - id
     - 0x52545501
     - RO
     - Constant

.. list-table:: MGMT_STATUS (0x0004)
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 0
     - core_in_reset
     - live
     - RO
     - The core is in reset or has not yet seen the request line low after
       its reset, as seen through a synchronizer on ``mgmt_clk``
   * - 1
     - core_reset_seen
     - 1
     - W1C
     - Set whenever core_in_reset is 1, so a clear during a core reset sets
       it again
   * - 2
     - refused_access
     - 0
     - W1C
     - Set when an access was refused because the core was in reset

.. list-table:: CONTROL (0x0010)
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 5:0
     - bucket_shift
     - 0
     - RW
     - Lowest line bit of the bucket index, 0 to 40
   * - 13:8
     - interleave
     - 6
     - RW
     - Lowest translated line bit of the channel number ``P``, 6 to 43

A CONTROL write with bucket_shift above 40 or interleave outside 6 to 43
changes neither field.

.. list-table:: CORE_STATUS (0x0014)
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 7:0
     - clearing
     - 0xFF
     - RO
     - Bit k: slice k is clearing its tables after reset
   * - 15:8
     - underflow
     - 0
     - RO
     - Bit 8+k: a counter of slice k underflowed (sticky, cleared by
       CLEAR_STATUS)

.. list-table:: DATA0 to DATA3 (0x0020 to 0x002C)
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 31:0
     - data
     - 0
     - RW
     - DATAn holds bits ``32n+31 : 32n`` of the entry that a write
       command stores

.. list-table:: COMMAND (0x0030)
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 3:0
     - op
     - 0
     - W
     - Operation code
   * - 6:4
     - slice
     - 0
     - W
     - Target slice of a per-slice operation
   * - 15:8
     - index
     - 0
     - W
     - Bucket (0 to 63) or range number
   * - 19:16
     - slot
     - 0
     - W
     - Descriptor slot
   * - 20
     - raw
     - 0
     - W
     - Write the descriptor's check bits as given (WRITE_DESC only)

A read of COMMAND returns these fields of the last command that was accepted
and valid. An invalid command and a refused one leave them as they were.

.. list-table:: COMMAND_STATUS (0x0034)
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 0
     - busy
     - 0
     - RO
     - A command is running
   * - 1
     - done
     - 0
     - RO
     - The accepted command has finished in every addressed slice
   * - 2
     - error
     - 0
     - RO
     - The accepted command was invalid and changed nothing
   * - 3
     - refused
     - 0
     - W1C
     - A COMMAND write arrived while busy and was refused (sticky)
   * - 7:4
     - op
     - 0
     - RO
     - Operation of the accepted command
   * - 15:8
     - index
     - 0
     - RO
     - Index of the accepted command
   * - 18:16
     - slice
     - 0
     - RO
     - Slice field of the accepted command as written, also for a command
       that addresses all slices

.. list-table:: RDATA0 to RDATA3 (0x0040 to 0x004C)
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 31:0
     - data
     - 0
     - RO
     - RDATAn holds bits ``32n+31 : 32n`` of the entry that the last read
       command returned


Commands
--------

Software stages an entry in DATA0 to DATA3 and writes COMMAND. A command uses
DATA0 to DATA3 as they stand when it is accepted. The COMMAND write is
acknowledged when the command is accepted, and software polls COMMAND_STATUS
for done.

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 14 48

   * - Op
     - Name
     - Slices
     - Index
     - Effect
   * - 1
     - WRITE_DESC
     - slice
     - bucket
     - Writes DATA as the descriptor in ``slot`` of the bucket. The other
       descriptor of the same bank row is rewritten unchanged. Two slots.
   * - 2
     - READ_DESC
     - slice
     - bucket
     - Returns the descriptor in ``slot`` as stored, without correction,
       in RDATA. One slot.
   * - 3
     - WRITE_RANGE
     - all
     - range
     - Writes DATA as the range entry. One slot.
   * - 4
     - READ_RANGE
     - slice
     - range
     - Returns the range entry in RDATA. One slot.
   * - 5
     - WRITE_BITMAP
     - slice
     - range
     - Writes DATA as the bitmap row. One slot.
   * - 6
     - READ_BITMAP
     - slice
     - range
     - Returns the bitmap row in RDATA. One slot.
   * - 7
     - REVOKE
     - all
     - range
     - Epoch + 1 (mod 256), bitmap row cleared in every slice, parity of the
       range's group flipped. Done after the drain. Two slots.
   * - 8
     - INVALIDATE
     - all
     - range
     - Valid cleared, epoch + 1 (mod 256), parity of the range's group
       flipped. Done after the drain. Two slots.
   * - 9
     - CLEAR_STATUS
     - all
     -
     - Clears the underflow bits of CORE_STATUS. No slot. Completes at
       once, also while a slice is clearing.

Accepting a command sets busy, clears done and error, and records op, index
and slice in COMMAND_STATUS. Done is set, and busy cleared, once every
addressed slice has finished. RDATA holds a read's result once done is set,
and only the three read commands change RDATA. The slice field is ignored by
the commands that address all slices.
For REVOKE and INVALIDATE, done means that every request counted under the
group's old parity, in all eight slices, has had its completion.

One command runs at a time. A COMMAND write while busy is 1 is acknowledged
but refused. It changes nothing except setting refused.

An invalid command is accepted and completes at once with done and error set
and busy clear, changing no table. A command is invalid when:

* its op is 0 or above 9,
* it is WRITE_DESC or READ_DESC with a slot of ``DESC_PER_BUCKET`` or more, or
  a bucket above 63,
* or it is WRITE_RANGE with the valid bit set and a pool offset that is not a
  multiple of ``2^P``.

The pool offset is checked against the interleave at the time of the write
only. A later CONTROL change does not check the range table again.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two hosts on one range
     - Each slice looks up independently. Both hosts read the range. Only the
       owner's writes can pass, and only where its own bitmap allows. The
       order of the two hosts' requests at a channel is free.
   * - A lookup and a table write in one slice
     - Decided by slot order in the slice. A lookup in an earlier slot sees
       the old contents, a lookup in a later slot the new ones. A request
       that reaches a host port after software has read done sees the new
       contents.
   * - A lookup and a configuration slot wanting the first stage in one
       cycle
     - The configuration slot takes it, and the lookup waits in the ingress
       queue. The two slots of one operation (a descriptor write, REVOKE,
       INVALIDATE) are consecutive, so no lookup falls between them.
   * - A DATA or CONTROL write while a command runs
     - The running command keeps the DATA it was accepted with. A CONTROL
       write acts as stated under CONTROL changes, and the pool offset of a
       WRITE_RANGE was checked against the interleave when it was
       accepted.
   * - A broadcast write seen by two slices
     - Each slice performs the operation in its own slot order, so for a
       short time one slice may use the new entry while another still uses
       the old. Done is set when all have it.
   * - REVOKE or INVALIDATE against traffic
     - The first slot reads entry ``r`` and the second writes the new entry
       and flips the parity of group ``g = r[7:4]``. Requests ahead of the
       second slot use the old entry, the old epoch and the old parity.
       Requests behind it use the new entry and the new parity. Done waits
       for the old parity of the whole group, so traffic to other ranges of
       ``g`` counted before the flip also delays it. Done never sets if those
       completions never return.
   * - Completions against counting
     - An accepted request increments ``counter[g][parity[g]]`` of its slice,
       and a completion decrements the counter named by its tag, up to two
       completions per slice per cycle. Everything that reaches one counter
       in a cycle applies in that cycle as a net change. A net result below
       zero leaves 0 and sets the slice's underflow bit. A flip only changes
       which counter later requests increment.
   * - CONTROL changes with traffic in flight
     - A request that reaches a host port after ``cfg_ack`` of the CONTROL
       write uses the new values. A request in flight may use the old or the
       new value of each field, independently. Descriptors placed under the
       old bucket_shift must be written again.
   * - A COMMAND write while another command runs
     - Acknowledged and refused. The running command, its done bit and the
       recorded op, index and slice are untouched, and refused is set.
   * - Configuration after a core reset
     - A command other than CLEAR_STATUS accepted while an addressed slice
       is clearing is held in that slice until its clearing ends, and then
       performed. An acknowledged write is never erased by the clearing.
       CONTROL and DATA writes take effect at once.
   * - CLEAR_STATUS against an underflow
     - The clear acts at one ``clk`` edge. Counting the ``clk`` edges after
       the ``mgmt_clk`` edge that samples ``cfg_req`` of the COMMAND write,
       the first being edge 1, it is edge 19 or 20 at the clock periods
       above, or 21 if the bridge's request synchronizer resolves late. An
       underflow reaches its bit at the fifth ``clk`` edge after the edge
       that samples its completion's ``chan_cpl_valid``, or later if the
       completion waits in the completion queues, and an underflow at the
       clearing edge is cleared with the rest. A completion that underflows
       therefore leaves its bit set if it is sampled at edge 17 or later.
       Sampled at edge 15 or 16 it may leave it set, and sampled at edge 14
       or earlier it does so only if it waited in the queues. The clear has
       acted before ``cfg_ack`` rises. These counts hold for a write that
       does not wait after a management reset.
   * - Two requests for one channel
     - The order between slices is free. Each channel grants to the slices
       with a request queued for it in turn. Its turn stays on a slice until
       the two are matched in the matcher's first iteration or the slice has
       no request left for it, and then moves to the next slice in order
       that has one. Each slice accepts, of the channels that grant to it,
       the one that it accepted least recently in a first iteration. A turn
       moves, and the accepted channel drops to the end of its slice's
       order, two cycles after the match, so a slice can be served twice in
       a row.

       A batch of the matcher reserves one credit of each channel that a
       slice asked for in it, until the batch is applied two cycles later.
       A cycle in which a channel holds a credit that no batch reserves is a
       free cycle of the channel. While the channel's turn is on a slice, it
       grants that slice in the first iteration in every free cycle except
       the first two of the turn and the one right after each such grant.
       The slice declines at most 14 of these grants in a row,
       since each channel that it accepts in place of this one drops below
       it two cycles later. A turn therefore lasts at most 32 free cycles of
       its channel. A request with k requests ahead of it in its slice's
       queue for the channel is matched within 256 × (k + 1) free cycles of
       the channel, counted from its entry into the queue, so the channel
       sends fewer other requests than that before it. The bound holds whatever
       the other channels and hosts do and however late any channel frees
       its entries. A channel that keeps its credits has no free cycles, and
       holds only the requests queued for it.

       While two other hosts each send the channel a request every third
       cycle and the channel holds eight credits and returns each in the
       sixth cycle after its request, only three slices wait for the channel
       and each is matched within 14 cycles of the turn reaching it. A
       single request then reaches the channel at most 63 cycles after it
       enters its host port, against 17 without contention.
   * - Completions for one slice from several channels
     - The slice takes two a cycle, picked in round-robin order over the
       channels, and the rest wait in their queues. Completions from one
       channel to one slice are taken in arrival order. Since a completion
       only decrements a counter, the order between channels is free.
       Entries freed from one channel's queues in the same cycle return as
       ``chan_cpl_credit`` pulses on successive cycles.


Resets
------

``rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Each must stay
low for at least three ``mgmt_clk`` cycles (12 ns) with both clocks running,
so that the other domain sees it. After both rise from power-up the unit
behaves as after a core reset.

The management side cannot tell whether the core was reset while it was in
reset itself, so core_reset_seen is 1 after every management reset, power-up
included. Software clears it by writing 1.

Core reset alone
~~~~~~~~~~~~~~~~

* Lookups in flight, outstanding counts, staged data, COMMAND state and
  CONTROL are lost, every group parity restarts at 0, and all tables are
  cleared after the reset ends. The link rules above apply.
* While core_in_reset is 1, any access to an address other than ID and
  MGMT_STATUS is acknowledged without waiting for the core, at the second
  ``mgmt_clk`` edge that samples ``cfg_req`` high, as ID is. A write is
  dropped, a read returns 0, and refused_access is set.
* An access already waiting for the core when the core enters reset is
  refused in the same way once core_in_reset is 1, or completes normally if
  its acknowledge had already left the core. It gets exactly one ``cfg_ack``
  either way.
* core_in_reset falls three or four ``mgmt_clk`` cycles after ``rst_n``
  rises, depending on the phase of the clocks and on when each synchronizer
  resolves. An access that starts before it falls is refused, and one that
  starts after is served. The testbench accepts either outcome for an access
  in the first four ``mgmt_clk`` cycles after ``rst_n`` rises, and checks
  that refused_access agrees with it.
* ID and MGMT_STATUS answer throughout.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

* The register port accepts nothing and ``cfg_ack`` stays 0. Lookups,
  completions and a running command continue.
* The register port master is reset with ``mgmt_rst_n`` and holds ``cfg_req``
  low while it is low, so any ``cfg_req`` after ``mgmt_rst_n`` rises is a new
  access.
* A write still waiting for ``cfg_ack`` when the reset comes may or may not
  take effect. An acknowledged write has taken effect. The result of a read
  in flight is discarded.
* The first access after the reset waits until both sides of the port are
  idle. It may be delayed by a few ``mgmt_clk`` cycles but is never lost, and
  it never completes with an older access's acknowledge or data. An access
  to an address other than ID and MGMT_STATUS that starts during this wait
  is refused if core_in_reset is 1 when the wait ends, and served
  otherwise.
* MGMT_STATUS returns to its reset values, so core_reset_seen reads 1.


Address and length edges
------------------------

* A request may run from any line to the end of its 64-line block. A 64-line
  request is legal only with ``first[5:0] = 0``.
* First lines from ``2^46-64`` to ``2^46-1`` with every length give WRAP when
  ``first + length field`` reaches ``2^46``, and otherwise CROSS_4K or a
  normal lookup. WRAP has priority when both apply.
* With ``P`` at least 6 and pool offsets multiples of ``2^P``, every line of
  an accepted request translates into one 64-line block, so a request never
  spans two channels. The translation wraps at ``2^46`` without a reject.
* Chunk checks follow the range size ``128 * 2^k`` exactly, for every ``k``.
  Under a descriptor whose bound lies beyond the range, a write ending in the
  range's last line passes the chunk range check, and one ending a line later
  gives CHUNK_RANGE.
* bucket_shift 40 takes the bucket from line bits 45:40.


Slice ports
-----------

The slice is hardened once and placed eight times. Its ports run to the
top's stations, and their budgets are set by the bus plan.

.. list-table:: ``rtu_slice`` ports
   :header-rows: 1
   :widths: 20 6 8 8 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, into the slice's own synchronizer
   * - ``slice_id``
     - in
     - 3
     - static
     -
     - Tied to k for slice k
   * - ``req_valid``
     - in
     - 1
     - clk
     - bus plan
     - Host request
   * - ``req_data``
     - in
     - 96
     - clk
     - bus plan
     - Host request
   * - ``req_credit``
     - out
     - 1
     - clk
     - bus plan
     - One ingress entry freed
   * - ``rej_valid``
     - out
     - 1
     - clk
     - bus plan
     - Reject
   * - ``rej_data``
     - out
     - 24
     - clk
     - bus plan
     - Reject
   * - ``rej_credit``
     - in
     - 1
     - clk
     - bus plan
     - Reject credit from the host
   * - ``xreq_valid``
     - out
     - 1
     - clk
     - bus plan
     - Translated request to the crossbar
   * - ``xreq_chan``
     - out
     - 3
     - clk
     - bus plan
     - Its channel
   * - ``xreq_data``
     - out
     - 88
     - clk
     - bus plan
     - Channel request
   * - ``xcredit_valid``
     - in
     - 1
     - clk
     - bus plan
     - One crossbar queue entry of this slice freed
   * - ``xcredit_chan``
     - in
     - 3
     - clk
     - bus plan
     - Channel of that entry
   * - ``cpl0_valid``, ``cpl1_valid``
     - in
     - 1 each
     - clk
     - bus plan
     - Completion for this slice
   * - ``cpl0_data``, ``cpl1_data``
     - in
     - 5 each
     - clk
     - bus plan
     - Range group in bits 4:1, parity in bit 0
   * - ``cfg_valid``
     - in
     - 1
     - clk
     - bus plan
     - One-cycle pulse per operation
   * - ``cfg_op``
     - in
     - 4
     - clk
     - bus plan
     - Operation code, as in COMMAND
   * - ``cfg_all``
     - in
     - 1
     - clk
     - bus plan
     - All slices take the operation
   * - ``cfg_slice``
     - in
     - 3
     - clk
     - bus plan
     - Otherwise only this slice takes it
   * - ``cfg_index``
     - in
     - 8
     - clk
     - bus plan
     - Bucket (bits 5:0) or range number
   * - ``cfg_slot``
     - in
     - 4
     - clk
     - bus plan
     - Descriptor slot
   * - ``cfg_raw``
     - in
     - 1
     - clk
     - bus plan
     - Write check bits as given
   * - ``cfg_wdata``
     - in
     - 128
     - clk
     - bus plan
     - Entry to write
   * - ``cfg_done``
     - out
     - 1
     - clk
     - bus plan
     - One pulse when the operation has finished in this slice
   * - ``cfg_rdata_valid``
     - out
     - 1
     - clk
     - bus plan
     - Four beats of read data
   * - ``cfg_rdata``
     - out
     - 32
     - clk
     - bus plan
     - Read data, bits 31:0 first
   * - ``ctl_bucket_shift``
     - in
     - 6
     - clk
     - bus plan
     - From CONTROL
   * - ``ctl_interleave``
     - in
     - 6
     - clk
     - bus plan
     - From CONTROL
   * - ``stat_clearing``
     - out
     - 1
     - clk
     - bus plan
     - Table clearing in progress
   * - ``stat_underflow``
     - out
     - 1
     - clk
     - bus plan
     - Sticky, cleared by CLEAR_STATUS
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Scan test mode
   * - ``scan_in``
     - in
     - 4
     - shift
     - bus plan
     - Chains 0 to 3
   * - ``scan_out``
     - out
     - 4
     - shift
     - bus plan
     - Chains 0 to 3

At its own ports the slice follows these rules in addition to those of the
unit:

* A request valid at ``req_valid`` in cycle T appears at ``xreq_valid`` or
  ``rej_valid`` in cycle T+10 when it is not held at the first stage and its
  egress queue is empty.
* Towards the crossbar the slice keeps one credit counter per channel, which
  starts at 7 (the crossbar's queue depth per slice and channel) after reset.
  The crossbar sends no initial pulses and returns at most one credit per
  slice per cycle, naming its channel.
* Completions need no credit. The slice takes up to two in every cycle.
* The slice admits a lookup only while its requests in the pipeline plus all
  its counters total less than 1,023, and while both egress queues have room
  for all requests in the pipeline. Counters are 10 bits wide.
* Reads return four beats on ``cfg_rdata``, bits 31:0 first, with
  ``cfg_done`` on the last beat.
* An operation other than CLEAR_STATUS that arrives while
  ``stat_clearing`` is 1 is held and performed after clearing ends.
  CLEAR_STATUS takes no slot. For ``cfg_valid`` in cycle T it clears
  ``stat_underflow`` and pulses ``cfg_done`` in cycle T+3, whether or not
  the slice is clearing.

