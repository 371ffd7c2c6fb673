Integration notes
=================

Waratah-RTU is delivered as one hard block, ``rtu_top``, with the eight
slices placed inside it. These notes cover what the chip around it must
provide. Port-level rules are stated in ``doc/interface.rst`` and sizes in
``doc/spec.rst``.

Both levels are routed to GDS. The slice's whole sign-off run on the
layout of commit ``c692591`` says SIGNOFF PASS, and the top's on the layout
of commit ``e3cce86`` says SIGNOFF OPEN, with only its mutation bar open
(``runs/route_second.rst``). ``make signoff`` from a clean checkout of commit
``5e67651`` rebuilt the same layouts and gave the same verdicts and figures
(``runs/make_signoff.rst``). What is still open is listed in
``signoff/pending`` and in the README. The latency from a host pin to a channel pin is 17 cycles without
contention (bound 20), on the RTL and on the routed netlists.


Clocks and resets
-----------------

* ``clk`` (680 ps) enters on the west edge and ``mgmt_clk`` (4 ns) on the
  north edge. They are asynchronous to each other, and the only crossings are
  inside the configuration bridge.
* ``rst_n`` must also reset every host port and memory channel attached to
  the unit. Both ends of every link then restart together, and transfers in
  flight are abandoned. A partner that stays up through a core reset can
  overflow the unit's queues or wait forever for credits.
* A link partner that receives (a host for rejects, a channel for requests)
  sends its initial credits no earlier than the delay stated in
  interface.rst, and never grants more than the maximum stated there.
* The unit's own initial credits come later. Completion credits start shortly
  after reset, while host request credits wait until every table has been
  cleared, which takes several hundred cycles.
* The register port master must be reset by ``mgmt_rst_n`` and hold
  ``cfg_req`` low while it is low.
* Each reset has a minimum low time, given in interface.rst, and both clocks
  must run while it is low, because the flops use a synchronous reset
  behind each level's reset synchronizer.
* A core reset alone leaves the register port answering, and a management
  reset alone leaves lookups running.


Test
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In shift mode
both are 1 and both clocks run at 5 ns from their own pins. The 36 chains of
the top are listed with the ports in interface.rst. In the routed netlists
each slice chain holds 2,254 or 2,255 flops and the top's three core chains
14,820 or 14,821, with 137 on ``mgmt_clk``
(``make scan-shift``). ``scan_en`` reaches every scan flop through a buffer
tree.


Port budgets
------------

The input and output budgets in the port table of interface.rst are the part
of each period that belongs to the chip outside the unit. The partner logic
and the chip-level wiring to each pin must fit within them at SS. The
register port budget is on ``mgmt_clk``. The slice ports are internal and
their budgets are set by the bus plan.


Register port
-------------

The register port is a four-phase request and acknowledge handshake with
16-bit byte addresses and 32-bit data on ``mgmt_clk``. There is one master.
It holds address, data and write enable from raising ``cfg_req`` until it
sees ``cfg_ack``, and waits for ``cfg_ack`` to fall before the next access.
Software should read MGMT_STATUS after any core reset and clear its sticky
bits.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - Host links and their credits, ``clk``, ``rst_n``
   * - East
     - Channel requests, completions and their credits, along the edge above
       the keep-out
   * - North
     - Register port, ``mgmt_clk``, ``mgmt_rst_n``, scan and test pins
   * - South
     - None

A credit pin sits beside the link that it belongs to. Pin positions and
layers come with the LEF once the floorplan is built.


Keep-out
--------

A 40 x 40 um area at the unit's southeast corner is reserved for the die's
process monitor and fuse bank. The unit places no cell there and draws no
signal or supply shape on M1 to M7. Its M8 and M9 power straps pass over it.


Power
-----

The unit has one core supply and ground, with M8 and M9 carrying the top's
grid: on each, 2 um straps of VDD and VSS, a pair every 7.2 um, over the
whole die, slices included. Its static IR-drop figures assume that the chip's bumps land on the
M9 straps as pad footprints, with the bumps of each rail no more than 50 um
apart over the whole die. Sparser bumps would push the top's drop past its
share of the budget. The split between the levels and the macro power
estimates are in spec.rst.

The model we sign off with is a regular array: each rail has a 16 um pad
every 50 um in x and y, the two rails offset by half a pitch, and each pad
feeds the M9 straps of its rail below it at its centre and 6 um to either
side along the strap. ``scripts/bump_sources.py`` writes these feed points
from the top's routed DEF into ``signoff/rtu_top.bumps.toml``, which the
top's sign-off configuration includes. The chip's real bump sites replace
them at integration. The slice is fed over its M6 strap pins. The slice's
drop was 0.49% of the supply (3.4 mV on VSS, limit 0.7%) in its whole
sign-off run on the layout of commit ``c692591``, at 60.6 mW on the
workload run at TT, of which the SRAMs' estimate is 53.8 mW.


Hand-off views
--------------

``make handoff`` builds each of these from a clean checkout, under
``build/rtu_top`` and ``build/rtu_slice``. The Liberty views are written one
corner a session from constraints without driving cells, with the clocks
propagated on the routed tree.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Top layout with the slices merged in
   * - LEF
     - Abstract of the top, and of the slice
   * - Liberty
     - Timing views of the top and the slice at SS, TT and FF
   * - Netlist
     - Routed netlist of both levels
   * - SPEF
     - Extracted parasitics of both levels
   * - SDC
     - Constraints of the top for the functional and shift modes

The bus plan and the port budgets that the placed design meets come with
these views.
