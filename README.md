# Waratah-RTU

Waratah-RTU is the range translation and ownership unit of a CXL memory-pooling NIC.
It translates host physical addresses into memory-pool addresses, checks range ownership and write permission chunk by chunk, tags each request with its range's epoch, and counts requests until their completions return, so that a range can be revoked or invalidated and its old epoch drained.
It holds eight identical slices, one per host port (hardened once as `rtu_slice` and placed eight times), and a top level (`rtu_top`) with the crossbar to eight memory channels, the completion return, the register bridge and the epoch sequencer.
The target is ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C).

![Top level after routing](doc/pictures/rtu_top_routed.png)

The picture is the routed top: slices 0 to 3 in the south row and 4 to 7 mirrored above them, the spine between the rows, the crossbar and channel stations in the east region, and the southeast keep-out.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size. The slice has been through one whole sign-off run in both modes (`func`, `shift`); the top's whole run was started and had not finished when these results were landed. Neither level says SIGNOFF PASS yet.
RTL freeze is declared with the RTL of commit `ac58a17` (see `doc/spec.rst`).
Every miss is listed in `signoff/pending` and below, and the runs are recorded in `runs/` (`runs/route_first.rst`).

The slice's whole run (commit `b154665`) passed 26 checks, among them slack in both modes at SS, TT and FF, DRC, LVS, IR drop, power, gate simulation of the synthesized and routed netlists, equivalence, the RTL check, crossings, coverage and mutants. It failed the port-register skew (4 of 458 registers over the 34 ps allowed at SS and TT) and the record (no row yet).
The top's whole run (layout of `a974015`, configuration of `1e966d7`) passed slack in both modes at every corner, equivalence, the RTL check, crossings, structure, grid, routing, LVS, power and gate simulation, and failed electrical (slew on the `test_mode` and `scan_en` nets) and IR drop (4.38% against 2.3%). Its DRC deck, the clock, constraint and exception checks, mutants, levels and record had not reported when this was written: the deck had done 67 of its 593 windows in about two hours, so the top's run does not finish in this session.

| Target (specification) | Measured | Run and commit |
|---|---|---|
| Host port to channel port, at most 20 cycles | 17 cycles on the RTL and on the routed netlists | sign-off bench; `make netlist-latency` on the routed build of `a974015` |
| Sustained lookups, 8,000 per 1,000 cycles | 8,000 | sign-off bench, slice run at `b154665` |
| Uniformly random channels, 6,800 per 1,000 cycles or more | 6,985 | sign-off bench, slice run at `b154665` |
| Workload after a core reset in mid-traffic, 8,000 | 8,000 | sign-off bench, slice run at `b154665` |
| About 340,000 cells (DESC_PER_BUCKET 2 to 12) | 313,678 synthesized at 12; 463,549 routed (8 x 37,660 + 162,269), the growth being hold, port and repair buffers | `runs/sizing.rst`, `runs/route_first.rst` |
| Core clock 680 ps at SS and hold at FF, extracted parasitics | slice setup +14.9 ps, hold +4.4 ps; top setup +6.4 ps, hold +1.8 ps (sign-off, timed by the slice views) | slice sign-off run at `b154665`, top at `1e966d7` |
| Slice utilization 63% at RTL freeze | 63.2% routed (56% on the floorplan); slice 117.72 x 198.72 um | `make final-figures`, build of `a974015` |
| SLVT at most 32% of cells | slice 15.2%, top 17.5% | `make final-figures`, build of `a974015` |
| Channels between slices at most 10 um | 8.86 um | `make final-figures` |
| Die about 1.3 wide to 1 tall | 623.81 x 462.24 um (1.35), 288,347 um2 | `make final-figures` |
| Core skew within 120 ps across both levels | 100.9 ps at SS, 58.8 ps at FF (flat) | `make flat-timing`, build of `a974015` |
| Flat timing across both levels with each slice's SPEF | setup -30.2 ps at SS, hold -9.2 ps at FF; the top's side of most slice ports uses more than its budget (listed) | `make flat-timing`, build of `a974015` |
| Static IR drop 0.7% slice, 2.3% top | slice 0.60%; top 4.38% on VDD and 3.81% on VSS with the 50 um bump array (missed, listed) | slice sign-off run at `b154665`, top at `1e966d7` |
| DRC, LVS, antennas | slice clean (ASAP7 has no antenna rules); top routing and LVS clean, DRC not finished | slice sign-off run at `b154665`, top at `1e966d7` |
| Equivalence of the routed netlist with the RTL | proved by sign-off at both levels (`equiv` against the synthesized netlist, `rtl` against the RTL); `make equiv` in CI proves each routed netlist again | sign-off runs; CI trial of `7f37cb0` |
| Coverage 90% of lines and branches | slice 99.8% and 98.9%, top 99.5% and 98.3% | sign-off `coverage` |
| Mutation bars (26 of 30, 14 of 20) | slice 27 of 30 and 19 of 20 (met); top 25 of 30 (missed by one, listed) and 19 of 20 | sign-off `mutants`, bench of `e58731e` |
| Scan: 4 chains per slice, 36 at the top | the shift passes through every chain of the routed netlists | `make scan-shift` |
| No control output unknown after reset (four-state) | none unknown on the RTL and the routed netlists, idle and with a lookup from every host; a register read leaves `cfg_ack` unknown in a four-state netlist run (listed) | `make xcheck`, `make xcheck-read` |
| Bus plan: stations, layers, repeater pitch | check passes on the routed top | `make check-bus-plan-final` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with `rtu_pkg.sv` holding every format and code |
| `tb/` | the self-checking top-level testbench, its reference model, the four-state reset bench and the SRAM models |
| `model/` | Murphi models of the revoke protocol, the slice pipeline and the register handshake (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages, one Tcl script a stage, from the floorplan to the finished routed database |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, flat timing and skew, four-state reset check, netlist latency, bus plan, bump feed points |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review, models, bus plan, integration notes, pictures |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the tools named in `tools/README.rst`, the OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), KLayout for the GDS merge, Verilator, and the machine's `signoff` command, which is the project's sign-off.
`make help` lists the main targets.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutation subset of sign-off at both levels, synthesis, placement, clock trees, routing and the routed ECO stage of both levels at full size, early sign-off on each placed DEF, equivalence of each routed netlist with the RTL, the floorplan and scan check, the bus-plan check, the scan shift simulation through every chain, the placed-timing gate and the routed checks (router violations, unrouted nets, unsupplied pins, unconstrained endpoints, constraints that match nothing, and negative slack unless `signoff/pending` lists it).
Each of the project's own checks is also run on a deliberately broken input (a rotated slice, a moved station, an opened chain link), where it must fail.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off on the slice and then on the top, and then the project's own checks; it runs outside CI, and its failures are the next work.
`make handoff` builds the views for chip integration.
`make model` runs the Murphi models outside CI.
