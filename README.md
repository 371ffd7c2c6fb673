# Waratah-RTU

Waratah-RTU is the range translation and ownership unit of a CXL memory-pooling NIC.
It translates host physical addresses into memory-pool addresses, checks range ownership and write permission chunk by chunk, tags each request with its range's epoch, and counts requests until their completions return, so that a range can be revoked or invalidated and its old epoch drained.
It holds eight identical slices, one per host port (hardened once as `rtu_slice` and placed eight times), and a top level (`rtu_top`) with the crossbar to eight memory channels, the completion return, the register bridge and the epoch sequencer.
The target is ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C).

![Top level after routing](doc/pictures/rtu_top_routed.png)

The picture is the routed top of commit `2cb9802`: slices 0 to 3 in the south row and 4 to 7 mirrored above them, the spine between the rows with its station regions, the crossbar and channel stations in the east region, and the southeast keep-out. The M8 and M9 supply mesh covers the whole die.

## Status

**The design is not signed off.** On the layout of commit `2cb9802`, built by `make signoff` from a clean checkout, the slice says **SIGNOFF PASS** (a whole run with `--record`, after the run in `make signoff` failed only its stale record check) and the top's whole run says SIGNOFF FAIL with three checks failed: setup by 0.2 ps at one input, port-register skew at the west host registers (50.3 ps against 34 at SS), and `levels` (see below). The first two are listed in `signoff/pending`; the third is a fault of the run's order, not of the design.

- `rtu_slice`: the whole sign-off run in `make signoff` on a clean clone of commit `2cb9802` passed 28 checks and failed only `record`, because the recorded figures (`runs/signoff.csv`) still held the constraints of the earlier layouts (10 exceptions against 6, the raw-reset bound gone, 4.3 against 4.8 x 10^5 um of wire). The record was renewed on the same layout with `signoff run --only exceptions,routing --record`. A whole run with `--record` on the same layout and GDS then says **SIGNOFF PASS** (28 checks passed, `signoff run signoff/rtu_slice.toml -j 14 --record`), with setup +15.5 ps, hold +8.3 ps, 60.5 mW, IR drop 0.50% and 0.59%, mutants 27 of 30 and 19 of 20, coverage 99.8% and 99.5%.
- `rtu_top`: the whole run on the same layout (`signoff run signoff/rtu_top.toml -j 14 --record`, 70 minutes) passed 26 checks, among them DRC on 593 windows, LVS, routing, equivalence, the RTL check, gate simulation, crossings, mutants (27 of 30 and 19 of 20, bars met), coverage, electrical, constraints and the die-area goal, with hold +9.2 ps. It failed `slack` (-0.2 ps at `host_req_data[686]` into a west host register), `clocks` (the west host registers clocked up to 50.3 ps before the port registers' mean at SS, 34.7 ps at TT, against 34 ps) and `levels`: the slice's GDS had been written again after the slice's own run, so no slice run had judged it, and the slice's measured power did not enter the top's (after the slice's run on that GDS, `--only levels` passes). The top's power (41.5 mW) and IR drop (0.60% VDD, 0.65% VSS) from that run therefore cover the top's own cells only and are not release figures; the last run with the slices counted gave 525.6 mW and 1.88% (layout of `e3cce86`). `make signoff` now runs the top's sign-off after the slice's on the same GDS (commit `c7c3cae`).
- The project's own checks in the same `make signoff` run: routed checks, equivalence (EQUIVALENT at both levels), scan shift through 4 and 36 chains, four-state checks including the register read, netlist latency (17 cycles), floorplan figures and the SRAM clock offset pass, and each fails on its broken input. Flat timing passes at FF and fails at SS on the slice port budgets only (listed); the bus-plan check passes only with its misses listed (flights, layer shares, four hop lengths).
- The whole CI entry (`.ci/run`, in a bare environment with an empty `HOME`) passed on a clean clone of commit `234b9f5` in 35 minutes at eight threads; later commits change only documents, run records, `runs/signoff.csv` and `signoff/pending`.
- Open items stand in `signoff/pending`: the top's setup miss and port-register skew, `flat_timing_budgets`, `boundary_clock_spread` and the bus plan's misses (`bus_*`). Release 1.0 has not been made. Run records are in `runs/` (`runs/closure_reset_budgets.rst`, `runs/top_clock.rst`, `runs/sram_offset.rst`, `runs/mutants.rst`, and `runs/make_signoff_2cb9802.rst` for the run behind this table).

RTL freeze was declared with the RTL of commit `ac58a17`. The RTL changed since for reasons from reports and reviews, each named in its commit: the core reset reaches every unit and every slice through a stage register of its own, the reset synchronizers lost their test bypass, and the register bridge's request tag is reset (flat timing and the four-state register read; `doc/design_review.rst`, rows F1 to G4).

| Target (specification) | Measured | Run and commit |
|---|---|---|
| Host port to channel port, at most 20 cycles | 17 cycles on the RTL and on the routed netlists | sign-off bench; `make netlist-latency`, both in `make signoff` on `2cb9802` |
| Sustained lookups, 8,000 per 1,000 cycles | 8,000 | sign-off bench, `make signoff` on `2cb9802` |
| Uniformly random channels, 6,800 per 1,000 cycles or more | 6,985 | sign-off bench, `make signoff` on `2cb9802` |
| Workload after a core reset in mid-traffic, 8,000 | 8,000 | sign-off bench, `make signoff` on `2cb9802` |
| About 340,000 cells (DESC_PER_BUCKET 2 to 12) | 314,881 synthesized (8 x 29,336 + 80,193); 470,804 routed standard cells (8 x 37,542 + 170,468) and 80 SRAMs. Twelve descriptors per bucket give six bucket banks a slice, so 80 SRAMs, against the 72 of ten. The top grows from 80,193 to 170,468 cells by 49,032 hold buffers, 34,319 repair buffers and repeaters and 6,542 clock buffers, beside 34,961 logic cells and 44,654 flops | `runs/sizing.rst`; `make final-figures` (cell kinds) in `make signoff` on `2cb9802` |
| Core clock 680 ps at SS and hold at FF, extracted parasitics | slice setup +15.5 ps, hold +8.3 ps; top setup -0.2 ps (one endpoint, listed), hold +9.2 ps | sign-off `slack` on `2cb9802` |
| Slice utilization 63% at RTL freeze | 63.0% routed; slice 117.72 x 198.72 um (23,393 um2, goal 23,400) | `make final-figures` and sign-off `goals`, `2cb9802` |
| SLVT at most 32% of cells | slice 7.7%, top 15.2% | `make final-figures`, `2cb9802` |
| Channels between slices at most 10 um | 8.86 um | `make final-figures`, `2cb9802` |
| Die about 1.3 wide to 1 tall | 623.81 x 462.24 um (1.35), 288,347 um2 (goal 288,400) | `make final-figures`, `2cb9802` |
| Core skew within 120 ps across both levels | 72.8 ps at SS, 41.9 ps at FF (flat) | `make flat-timing`, `2cb9802` |
| Top's station and slice port register clocked within 30 ps | up to 46.5 ps at SS and 32.9 ps at FF (listed: the slice clock trunk's east half routes about 30 ps slower) | `make flat-timing`, `2cb9802` |
| Flat timing across both levels with each slice's SPEF | setup +6.0 ps at SS, hold +9.3 ps at FF; every slice pin has positive flat slack, but at 13 port groups the top's side and at two the slice's side miss their shares (listed) | `make flat-timing`, `2cb9802` |
| Static IR drop 0.7% slice, 2.3% top | slice 0.50% VDD, 0.59% VSS; top 0.60% VDD and 0.65% VSS without the slices' power (not valid, see above); 1.88% and 1.77% with it on the layout of `e3cce86` | sign-off `ir` on `2cb9802` |
| DRC, LVS, antennas | slice clean on the 48 windows the deck drew (markers in the 14 rules that stock blocks also break are not judged); top clean on 593 of its 2,961 windows; LVS by tracing the GDS's metal to the cells' pins (ASAP7 has no LVS deck and no antenna rules) | sign-off on `2cb9802` |
| Equivalence of the routed netlist with the RTL | proved by sign-off (`equiv`, `rtl`) and by `make equiv` (EQUIVALENT) at both levels | `make signoff` on `2cb9802` |
| Coverage 90% of lines and branches | slice 99.8% and 99.5%; top 99.2% and 98.0% | sign-off `coverage` on `2cb9802` |
| Mutation bars (26 of 30, 14 of 20) | slice 27 of 30 and 19 of 20; top 27 of 30 and 19 of 20 | sign-off `mutants`: slice in `make signoff` on `2cb9802`, top in `signoff run --only design,bench,mutants` on `0379d04` and again in its whole run |
| Scan: 4 chains per slice, 36 at the top | the shift passes through every chain of the routed netlists | `make scan-shift`, `2cb9802` |
| No control output unknown after reset (four-state) | none unknown on the RTL and the routed netlists, idle, with a lookup from every host, and after a register read | `make xcheck`, `make xcheck-read`, `2cb9802` |
| Bus plan: stations, layers, repeater pitch | every station and reset stage inside its fence and every repeater span within the pitch; the extracted flights at SS and FF, the layer shares (65 to 82% of each bus on M4 to M7 against 85%) and four hops from the completion router to the X0 stations (304 to 350 um against 300) miss the plan and are listed, since the flow's repairs, not the plan's repeaters, build the spine | `make check-bus-plan-final`: figures of the layout of `20c7aa0` in `doc/bus_plan.rst`; on `2cb9802` the same misses, run by hand with the present check |
| SRAM clock pins at their planned offset | every SRAM 27.4 to 32.8 ps ahead of the registers' mean at SS, plan 30 +/- 10 ps | `make sram-offset`, `2cb9802` |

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

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off on the slice and then on the top, and then the project's own checks; it runs outside CI, and its failures are the next work. `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the flow's `THREADS` (the top's whole run at `SIGNOFF_JOBS=14` holds about 30 GB and took 61 minutes alone on the present machine, 134 on the earlier one).
`make handoff` builds the views for chip integration.
`make model` runs the Murphi models outside CI.
