# Waratah-RTU

Waratah-RTU is the range translation and ownership unit of a CXL memory-pooling NIC.
It translates host physical addresses into memory-pool addresses, checks range ownership and write permission chunk by chunk, tags each request with its range's epoch, and counts requests until their completions return, so that a range can be revoked or invalidated and its old epoch drained.
It holds eight identical slices, one per host port (hardened once as `rtu_slice` and placed eight times), and a top level (`rtu_top`) with the crossbar to eight memory channels, the completion return, the register bridge and the epoch sequencer.
The target is ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C).

![Top level after routing](doc/pictures/rtu_top_routed.png)

The picture is the routed top of commit `b0b5a21`: slices 0 to 3 in the south row and 4 to 7 mirrored above them, the spine between the rows with its station regions, the crossbar and channel stations in the east region, and the southeast keep-out. The M8 and M9 supply mesh covers the whole die.

## Status

**Release 1.0: both levels say SIGNOFF PASS** on the layouts of commit `b0b5a21`, built by `make signoff` from a clean checkout (`runs/release_1.0.rst`). The runs with `--release` at each level on the same layouts say SIGNOFF PASS too (slice 29 checks, top 30, the record check included). Release 1.0 is tagged `v1.0`.

- `rtu_slice`: SIGNOFF PASS, 28 checks passed (`signoff run signoff/rtu_slice.toml -j 12 --record`, 13 minutes). The slice's layout is byte for byte that of `2cb9802`.
- `rtu_top`: SIGNOFF PASS, 29 checks passed (`signoff run signoff/rtu_top.toml -j 12 --record`, 71 minutes), after the slice's run on the same GDS. The setup miss and the port-register skew of `2cb9802` are closed by balancing the clocks on the routed wires: delay stages on the leaves of the registers across the ports and the slice pins, a trim of the slice clock trunk on extracted wires, and a routed ECO that takes hold buffers out of paths under the setup margin (`runs/port_clocks.rst`).
- The project's own checks in the same `make signoff`: routed checks, equivalence (EQUIVALENT at both levels), scan shift through 4 and 36 chains, four-state checks including the register read, netlist latency (17 cycles), floorplan figures and the SRAM clock offset pass, and each fails on its broken input. Flat timing passes at FF and fails at SS on the slice port budgets only; the bus-plan check passes with its misses listed.
- `make handoff` built every hand-off view from a clean clone of `b0b5a21`.
- Open items stand in `signoff/pending`: `flat_timing_budgets` (the split of the period at 14 slice port groups, after three attempts, `runs/cfg_stations.rst`) and the bus plan's misses (`bus_*`). They are the project's own targets; no sign-off check fails. The whole CI entry (`.ci/run`) last passed on a clean clone of `234b9f5` and was not run on `b0b5a21` before the release.

RTL freeze was declared with the RTL of commit `ac58a17`. The RTL changed since for reasons from reports and reviews, each named in its commit: the core reset reaches every unit and every slice through a stage register of its own, the reset synchronizers lost their test bypass, and the register bridge's request tag is reset (flat timing and the four-state register read; `doc/design_review.rst`, rows F1 to G4). The RTL is the same on `2cb9802` and `b0b5a21`.

| Target (specification) | Measured | Run and commit |
|---|---|---|
| Host port to channel port, at most 20 cycles | 17 cycles on the RTL and on the routed netlists | sign-off bench; `make netlist-latency`, both in `make signoff` on `b0b5a21` |
| Sustained lookups, 8,000 per 1,000 cycles | 8,000 | sign-off bench, `make signoff` on `b0b5a21` |
| Uniformly random channels, 6,800 per 1,000 cycles or more | 6,985 | sign-off bench, `make signoff` on `b0b5a21` |
| Workload after a core reset in mid-traffic, 8,000 | 8,000 | sign-off bench, `make signoff` on `b0b5a21` |
| About 340,000 cells (DESC_PER_BUCKET 2 to 12) | 314,873 synthesized (8 x 29,336 + 80,185, sign-off's count); 472,329 routed standard cells (8 x 37,542 + 171,993) and 80 SRAMs. Twelve descriptors per bucket give six bucket banks a slice, so 80 SRAMs, against the 72 of ten. The top grows from 80,185 to 171,993 cells by 50,409 hold buffers, 34,299 repair buffers and repeaters and 6,741 clock buffers, beside 34,930 logic cells and 44,654 flops | `runs/sizing.rst`; `make final-figures` (cell kinds) in `make signoff` on `b0b5a21` |
| Core clock 680 ps at SS and hold at FF, extracted parasitics | slice setup +15.5 ps, hold +8.3 ps; top setup +3.0 ps, hold +6.4 ps | sign-off `slack` on `b0b5a21` |
| Port registers within 5% of the period of their mean | top 19.8 ps at SS, 12.5 at TT, 10.7 at FF (limit 34) | sign-off `clocks` on `b0b5a21` |
| Slice utilization 63% at RTL freeze | 63.0% routed; slice 117.72 x 198.72 um (23,393 um2, goal 23,400) | `make final-figures` and sign-off `goals`, `b0b5a21` |
| SLVT at most 32% of cells | slice 7.7%, top 17.1% | `make final-figures`, `b0b5a21` |
| Channels between slices at most 10 um | 8.86 um | `make final-figures`, `b0b5a21` |
| Die about 1.3 wide to 1 tall | 623.81 x 462.24 um (1.35), 288,350 um2 (goal 288,400) | `make final-figures` and sign-off `goals`, `b0b5a21` |
| Core skew within 120 ps across both levels | 80.3 ps at SS, 37.7 ps at FF (flat) | `make flat-timing`, `b0b5a21` |
| Top's station and slice port register clocked within 30 ps | up to 28.5 ps at SS and 20.7 ps at FF | `make flat-timing`, `b0b5a21` |
| Flat timing across both levels with each slice's SPEF | setup +6.0 ps at SS, hold +6.6 ps at FF; every slice pin has positive flat slack, but at 12 port groups the top's side and at two the slice's side miss their shares (listed) | `make flat-timing`, `b0b5a21` |
| Power | slice 60.5 mW; top 527.0 mW with the slices (TT, workload test) | sign-off `power` on `b0b5a21` |
| Static IR drop 0.7% slice, 2.3% top | slice 0.50% VDD, 0.59% VSS; top 1.88% VDD, 1.77% VSS with the slices' power | sign-off `ir` on `b0b5a21` |
| DRC, LVS, antennas | slice clean on the 48 windows the deck drew and the top on 593 of its 2,961 (markers in the rules that stock blocks also break are not judged); LVS by tracing the GDS's metal to the cells' pins (ASAP7 has no LVS deck and no antenna rules) | sign-off on `b0b5a21` |
| Equivalence of the routed netlist with the RTL | proved by sign-off (`equiv`, `rtl`) and by `make equiv` (EQUIVALENT) at both levels | `make signoff` on `b0b5a21` |
| Coverage 90% of lines and branches | slice 99.8% and 99.5%; top 99.2% and 98.0% | sign-off `coverage` on `b0b5a21` |
| Mutation bars (26 of 30, 14 of 20) | slice 27 of 30 and 19 of 20; top 27 of 30 and 19 of 20 | sign-off `mutants` on `b0b5a21` |
| Scan: 4 chains per slice, 36 at the top | the shift passes through every chain of the routed netlists | `make scan-shift`, `b0b5a21` |
| No control output unknown after reset (four-state) | none unknown on the RTL and the routed netlists, idle, with a lookup from every host, and after a register read | `make xcheck`, `make xcheck-read`, `b0b5a21` |
| Bus plan: stations, layers, repeater pitch | every station and reset stage inside its fence and every repeater span within the pitch; the extracted flights at SS and FF, the layer shares and four hops from the completion router to the X0 stations miss the plan and are listed, since the flow's repairs, not the plan's repeaters, build the spine | `make check-bus-plan-final`, `b0b5a21` |
| SRAM clock pins at their planned offset | every SRAM 27.4 to 32.8 ps ahead of the registers' mean at SS, plan 30 +/- 10 ps | `make sram-offset`, `b0b5a21` |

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

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off on the slice and then on the top, and then the project's own checks; it runs outside CI, and its failures are the next work. `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the flow's `THREADS`, and `SIGNOFF_FLAGS` adds options to both runs, such as `--record` (the top's whole run at `SIGNOFF_JOBS=12` took 71 minutes alone on the present machine). A release run (`signoff run signoff/NAME.toml --release`) compares its figures with the record, so it follows a run with `--record` on the same layouts; sign-off refuses the two options together.
`make handoff` builds the views for chip integration.
`make model` runs the Murphi models outside CI.
