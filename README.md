# Waratah-RTU

Waratah-RTU is the range translation and ownership unit of a CXL memory-pooling NIC.
It translates host physical addresses into memory-pool addresses, checks range ownership and write permission chunk by chunk, tags each request with its range's epoch, and counts requests until their completions return, so that a range can be revoked or invalidated and its old epoch drained.
It holds eight identical slices, one per host port (hardened once as `rtu_slice` and placed eight times), and a top level (`rtu_top`) with the crossbar to eight memory channels, the completion return, the register bridge and the epoch sequencer.
The target is ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C). Each bucket holds ten descriptors, so a slice reads five bucket banks and the unit holds 72 SRAMs.

![Top level after routing](doc/pictures/rtu_top_routed.png)

The picture is the routed top of the layouts of commit `c70e030`: slices 0 to 3 in the south row and 4 to 7 mirrored above them, the spine between the rows with its station regions, the crossbar and channel stations in the east region, and the southeast keep-out. The M8 and M9 supply mesh covers the whole die.

## Status

The layouts are those of commit `c70e030` at ten descriptors per bucket, built by `make signoff` from a clean checkout (`runs/held_channel.rst`). They follow the layouts of `ea93212` (`runs/lone_request.rst`) with one change to the RTL, in the crossbar's matcher (commits `53910bd` and `6bc6e47`, design review row M1): a slice's turn over the channels goes first to the channels whose turn is on the slice and rests at most 32 cycles on one, so a channel that keeps its credits no longer stops requests to the other channels. The bench's latency run now also ends with that case, and `make xbar-stress` (in CI) drives the crossbar alone against held channels, lone requests, random traffic and an adversary. The slice's layout is unchanged byte for byte; the top was laid out again, and its routed ECO stage now gives the LVT registers that start the last paths under its margin their SLVT twins (`flow/eco.tcl`). No ECO or metal change stands outside the flow. The commits after `c70e030` change documents, records, `signoff/pending` and one comment in `flow/rtu_top.cfg.tcl` only.

- Met: both levels say SIGNOFF PASS (slice 28 checks, top 29, with `--record`), and again with `--release` on the same layouts (slice 29 checks, top 30, the lock and record checks included). The netlist meets the latency bound (17 cycles against 20); the lone request reaches its channel within 22 cycles of its host port (bench limit 40) and the held channel phases' reads within 19 cycles (limit 400), on the RTL and on the routed netlists. The hand-off's resolved constraints meet setup again (+4.6 ps at the top's outputs). Every project check passes except flat timing at SS on the slice port budgets, and the top's placed setup at ideal clocks (-53.2 ps, which the clock tree and routed repairs close) misses CI's placed-timing gate; both are listed.
- Not met: the top's layout of this change is worse than the layouts of `2b5fd3e` that the matcher change of `a3a7308` replaced, on figures that stand as listed misses: the top's side misses its share at fourteen slice port groups (six before, 63.5 ps at worst on `xreq_data` against 52.6), and the bus plan has 175 misses under 15 listed `bus_*` keys (171 before), with several keys' worst flights longer (`runs/held_channel.rst` has the table). Both stand in `signoff/pending` with their figures and causes. No layout was found that meets every figure of `2b5fd3e`; an ECO of the matcher change on the database of `2b5fd3e` was not tried.
- Open: the matcher's bound on a request's wait (the interface specification, section "Requests that meet") is derived by hand from its rules and checked by simulation, not proved by a tool, and holds only for channels that return each credit within 24 cycles; a channel that returns its credits later than about 27 cycles can have its turn held on one slice without bound. The bench's lone request phases meet the case that failed before only while the stations on its path stay as they are, and its held channel phases measure the best case of the release (design review row M1). Two mutants of the top's draw survive in the new pointer logic (the wrapped pick of an accept pointer's next channel, and the reset value of one rest count) and have no test yet (`runs/held_channel.rst`).
- `.ci/run` passed on a clean clone of `a3fc431` (the flow of `c70e030`, a changed comment, and the pending row of the top's placed timing), with an empty home folder, in 44 minutes; its final DEFs of both levels equal those of the signed-off layouts byte for byte. The run before it, on `ffa869e`, failed at the placed-timing gate, which the row now lists.
- `make handoff` built every view of the hand-off (22 files) in the working build of `c70e030`, whose final DEFs equal the clean clone's; its slice port budget file is the table in `doc/integration.rst`.

Release 1.0 is the layouts of commit `b0b5a21` at twelve descriptors per bucket (`runs/release_1.0.rst`), which stays buildable with `make DESC_PER_BUCKET=12`. The change to ten follows the requirements' size as placed (`runs/sizing.rst`, design review row L1).

RTL freeze was declared with the RTL of commit `ac58a17`. The RTL changed since for reasons from reports and reviews, each named in its commit: the core reset reaches every unit and every slice through a stage register of its own, the reset synchronizers lost their test bypass, the register bridge's request tag is reset (design review rows F1 to G4), from release 1.1 the package's descriptors per bucket are ten (row L1), and the crossbar's matcher keeps its turn on a waiting partner and a slice's turn goes first to the channels whose turn is on it (row M1).

Figures below are those of the `make signoff` on a clean clone of `c70e030` unless a row says otherwise.

| Target (specification) | Measured | Run and commit |
|---|---|---|
| Host port to channel port, at most 20 cycles | 17 cycles on the RTL and on the routed netlists | sign-off bench; `make netlist-latency`, both in `make signoff` on `c70e030` |
| Sustained lookups, 8,000 per 1,000 cycles | 8,000 | sign-off bench, `c70e030` |
| Uniformly random channels, 6,800 per 1,000 cycles or more | 7,074 | sign-off bench, `c70e030` |
| Workload after a core reset in mid-traffic, 8,000 | 8,000 | sign-off bench, `c70e030` |
| About 340,000 cells and 72 SRAMs as placed | 336,136 placed (8 x 29,299 + 101,744, 1.1% under) and 72 SRAMs at ten descriptors; 297,185 synthesized (8 x 26,930 + 81,745); 452,288 routed standard cells (8 x 34,215 + 178,568). Twelve (release 1.0) places 355,287 with 80 SRAMs | `runs/sizing.rst` (twelve, flow of `6c9c8e6`); build of `c70e030` |
| Core clock 680 ps at SS and hold at FF, extracted parasitics | slice setup +15.4 ps, hold +4.5 ps; top setup +6.6 ps, hold +4.7 ps | sign-off `slack`, `c70e030` |
| Port registers within 5% of the period of their mean | slice 8.6 ps; top 14.0 ps at SS, 12.2 at TT and 11.5 at FF (limit 34) | sign-off `clocks`, `c70e030` |
| Slice utilization 63% | 62.7% routed; slice 105.84 x 198.72 um (21,033 um2) | `make final-figures` and sign-off `goals`, `c70e030` |
| SLVT at most 32% of cells | slice 10.7%, top 15.3% | `make final-figures`, `c70e030` |
| Channels between slices at most 10 um | 8.64 um | `make final-figures`, `c70e030` |
| Die about 1.3 wide to 1 tall | 582.77 x 462.24 um (1.26), 269,379 um2 | `make final-figures` and sign-off `goals`, `c70e030` |
| Core skew within 120 ps across both levels | 68.4 ps at SS, 54.3 ps at FF (flat) | `make flat-timing`, `c70e030` |
| Top's station and slice port register clocked within 30 ps | up to 20.9 ps at SS and 21.5 ps at FF | `make flat-timing`, `c70e030` |
| Flat timing across both levels with each slice's SPEF | setup +6.3 ps at SS, hold +5.1 ps at FF; every slice pin has positive flat slack (+12.3 ps setup, +35.7 ps hold); at fourteen port groups the top's side misses its share at SS, and the slice's side meets its share at every port (listed) | `make flat-timing`, `c70e030` |
| Slice port delays equal to the bus plan's shares | all 34 ports, every bit, both sides and edges; fails on the constraints before `2b5fd3e` (`cfg_rdata_valid` at 414.8 against 435.2 ps) | `make check-port-shares`, `c70e030` |
| Power | slice 54.5 mW; top 478.3 mW with the slices (TT, workload test) | sign-off `power`, `c70e030` |
| Static IR drop 0.7% slice, 2.3% top | slice 0.31% VDD, 0.49% VSS; top 1.66% VDD, 1.56% VSS with the slices' power | sign-off `ir`, `c70e030` |
| DRC, LVS, antennas | slice clean on the 44 windows the deck drew and the top on 555 of its 2,773 (markers in the rules that stock blocks also break are not judged); LVS by tracing the GDS's metal to the cells' pins (ASAP7 has no LVS deck and no antenna rules) | sign-off, `c70e030` |
| Equivalence of the routed netlist with the RTL | proved by sign-off (`equiv`, `rtl`) and by `make equiv` (EQUIVALENT) at both levels | `make signoff` on `c70e030` |
| Coverage 90% of lines and branches | slice 99.8% and 99.5%; top 99.2% and 98.1% | sign-off `coverage`, `c70e030` |
| Mutation bars (26 of 30, 14 of 20) | slice 27 of 30 and 19 of 20; top 26 of 30 and 18 of 20 (two survivors in the new pointer logic, not yet given tests) | sign-off `mutants`, `c70e030` |
| Scan: 4 chains per slice, 36 at the top | the shift passes through every chain of the routed netlists (2,162 and 14,898 shifts) | `make scan-shift`, `c70e030` |
| No control output unknown after reset (four-state) | none unknown on the RTL and the routed netlists, idle, with a lookup from every host, and after a register read | `make xcheck`, `make xcheck-read`, `c70e030` |
| Bus plan: stations, layers, repeater pitch | every station and reset stage inside its fence and every repeater span within the pitch; the extracted flights at SS and FF, the layer shares and the hops from the completion router to X0 4 and X0 6 miss the plan and are listed (175 misses under 15 keys), since the flow's repairs, not the plan's repeaters, build the spine | `make check-bus-plan-final`, `c70e030` |
| SRAM clock pins at their planned offset | bucket banks 26.6 to 28.1 ps and range and bitmap banks 24.7 to 26.3 ps ahead of the registers' mean at SS, plan 30 +/- 10 ps | `make sram-offset`, `c70e030` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with `rtu_pkg.sv` holding every format and code |
| `tb/` | the self-checking top-level testbench, its reference model, the four-state reset bench and the SRAM models |
| `model/` | Murphi models of the revoke protocol, the slice pipeline and the register handshake (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages, one Tcl script a stage, from the floorplan to the finished routed database |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, flat timing and skew, four-state reset check, netlist latency, bus plan, slice port shares, bump feed points |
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

It runs the bench, coverage and mutation subset of sign-off at both levels, synthesis, placement, clock trees, routing and the routed ECO stage of both levels at full size, early sign-off on each placed DEF, equivalence of each routed netlist with the RTL, the crossbar stress bench and its fault, the slice's port delays against the bus plan's shares, the floorplan and scan check, the bus-plan check, the scan shift simulation through every chain, the placed-timing gate and the routed checks (router violations, unrouted nets, unsupplied pins, unconstrained endpoints, constraints that match nothing, and negative slack unless `signoff/pending` lists it).
Each of the project's own checks is also run on a deliberately broken input (a rotated slice, a moved station, an opened chain link, a port pattern that reaches a second port), where it must fail.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off on the slice and then on the top, and then the project's own checks; it runs outside CI, and its failures are the next work. `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the flow's `THREADS`, and `SIGNOFF_FLAGS` adds options to both runs, such as `--record` (the top's whole run at `SIGNOFF_JOBS=12` took 75 minutes beside a CI run at release 1.1). A release run (`signoff run signoff/NAME.toml --release`) compares its figures with the record, so it follows a run with `--record` on the same layouts; sign-off refuses the two options together.
`make handoff` builds the views for chip integration.
`make model` runs the Murphi models outside CI.

The build holds ten descriptors per bucket, the package's default. `make DESC_PER_BUCKET=12 ...` builds the configuration of release 1.0 instead, through copies of the package, the design descriptions and the sign-off configurations in `build/config`; give it a build folder of its own (`BUILD=...`), since the stages' signatures carry the value and rebuild everything when it changes.
