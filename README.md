# Waratah-RTU

Waratah-RTU is the range translation and ownership unit of a CXL memory-pooling NIC.
It translates host physical addresses into memory-pool addresses, checks range ownership and write permission chunk by chunk, tags each request with its range's epoch, and counts requests until their completions return, so that a range can be revoked or invalidated and its old epoch drained.
It holds eight identical slices, one per host port (hardened once as `rtu_slice` and placed eight times), and a top level (`rtu_top`) with the crossbar to eight memory channels, the completion return, the register bridge and the epoch sequencer.
The target is ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C). Each bucket holds ten descriptors, so a slice reads five bucket banks and the unit holds 72 SRAMs.

![Top level after routing](doc/pictures/rtu_top_routed.png)

The picture is the routed top of the layouts of commit `ea93212`: slices 0 to 3 in the south row and 4 to 7 mirrored above them, the spine between the rows with its station regions, the crossbar and channel stations in the east region, and the southeast keep-out. The M8 and M9 supply mesh covers the whole die.

## Status

The layouts are those of commit `ea93212` at ten descriptors per bucket, built by `make signoff` from a clean checkout (`runs/lone_request.rst`). They follow the layouts of `2b5fd3e` (`runs/port_shares.rst`) with one change to the RTL, in the crossbar's matcher (commit `a3a7308`, design review row M1): each channel's turn over the slices, and each slice's turn over the channels, stays on a partner with a request queued until the two are matched, so a single request no longer waits without bound at a channel that two other hosts keep busy. The bench's latency run now ends with that case. The slice's flow inputs are unchanged and its layout with them; the top was laid out again. No ECO or metal change was needed beyond the routed ECO stage that every build runs (`flow/eco.tcl`), so no ECO script or patch stands outside the flow. The commits after `ea93212` change documents, records and `signoff/pending` only.

- Met: both levels say SIGNOFF PASS (slice 28 checks, top 29, with `--record`), and again with `--release` on the same layouts (slice 29 checks, top 30, the lock and record checks included). The netlist meets the latency bound (17 cycles against 20) and the lone request reaches its channel within 22 cycles of its host port (bench limit 40), on the RTL and on the routed netlists. Every project check passes except flat timing at SS on the slice port budgets.
- Not met: the bus plan is not matched by the placed design, since the flow's repairs, not the plan's repeaters, build the spine (183 misses under 16 listed `bus_*` keys); and a budget is not confirmed for every slice port: at thirteen port groups the top's side takes more than its share at SS (up to 73.0 ps on `xreq_data`, 35.6 ps on `cfg_rdata` and 23.6 ps on `cfg_rdata_valid`), though flat slack is positive at every slice pin and the slice's side meets its share at every port. Both stand in `signoff/pending` with their figures and causes.
- Open: the matcher's bound on a request's wait is measured by simulation (the bench and two sweeps outside it), not proved for every pattern of requests and credits, and the bench's lone request phases meet the case that failed before only while the stations on its path stay as they are (design review row M1). The hand-off's resolved constraints read the top's outputs 23.2 ps tighter than the source constraints and miss setup on them by 4.8 ps (`doc/integration.rst`).
- `.ci/run` passed on a clean clone of `680bde8` (the flow of `ea93212` with the documents and pending rows of these layouts), with an empty home folder, in 41 minutes; its final DEFs of both levels equal those of the signed-off layouts byte for byte.
- `make handoff` built every view of the hand-off (22 files) in the clean clone of `ea93212`; its slice port budget file is the table in `doc/integration.rst`.

Release 1.0 is the layouts of commit `b0b5a21` at twelve descriptors per bucket (`runs/release_1.0.rst`), which stays buildable with `make DESC_PER_BUCKET=12`. The change to ten follows the requirements' size as placed (`runs/sizing.rst`, design review row L1).

RTL freeze was declared with the RTL of commit `ac58a17`. The RTL changed since for reasons from reports and reviews, each named in its commit: the core reset reaches every unit and every slice through a stage register of its own, the reset synchronizers lost their test bypass, the register bridge's request tag is reset (design review rows F1 to G4), from release 1.1 the package's descriptors per bucket are ten (row L1), and the crossbar's matcher keeps its turn on a waiting partner (row M1).

Figures below are those of the `make signoff` on a clean clone of `ea93212` unless a row says otherwise.

| Target (specification) | Measured | Run and commit |
|---|---|---|
| Host port to channel port, at most 20 cycles | 17 cycles on the RTL and on the routed netlists | sign-off bench; `make netlist-latency`, both in `make signoff` on `ea93212` |
| Sustained lookups, 8,000 per 1,000 cycles | 8,000 | sign-off bench, `ea93212` |
| Uniformly random channels, 6,800 per 1,000 cycles or more | 6,972 | sign-off bench, `ea93212` |
| Workload after a core reset in mid-traffic, 8,000 | 8,000 | sign-off bench, `ea93212` |
| About 340,000 cells and 72 SRAMs as placed | 335,180 placed (8 x 29,299 + 100,788, 1.4% under) and 72 SRAMs at ten descriptors; 296,684 synthesized (8 x 26,930 + 81,244); 453,917 routed standard cells (8 x 34,215 + 180,197). Twelve (release 1.0) places 355,287 with 80 SRAMs | `runs/sizing.rst` (twelve, flow of `6c9c8e6`); build of `ea93212` |
| Core clock 680 ps at SS and hold at FF, extracted parasitics | slice setup +15.4 ps, hold +4.5 ps; top setup +14.0 ps, hold +5.4 ps | sign-off `slack`, `ea93212` |
| Port registers within 5% of the period of their mean | slice 8.6 ps; top 13.4 ps at SS, 9.5 at TT and 12.3 at FF (limit 34) | sign-off `clocks`, `ea93212` |
| Slice utilization 63% | 62.7% routed; slice 105.84 x 198.72 um (21,033 um2) | `make final-figures` and sign-off `goals`, `ea93212` |
| SLVT at most 32% of cells | slice 10.7%, top 14.0% | `make final-figures`, `ea93212` |
| Channels between slices at most 10 um | 8.64 um | `make final-figures`, `ea93212` |
| Die about 1.3 wide to 1 tall | 582.77 x 462.24 um (1.26), 269,379 um2 | `make final-figures` and sign-off `goals`, `ea93212` |
| Core skew within 120 ps across both levels | 78.0 ps at SS, 55.8 ps at FF (flat) | `make flat-timing`, `ea93212` |
| Top's station and slice port register clocked within 30 ps | up to 21.2 ps at SS and 16.4 ps at FF | `make flat-timing`, `ea93212` |
| Flat timing across both levels with each slice's SPEF | setup +5.6 ps at SS, hold +5.1 ps at FF; every slice pin has positive flat slack (+17.3 ps setup, +36.1 ps hold); at thirteen port groups the top's side misses its share at SS, and the slice's side meets its share at every port (listed) | `make flat-timing`, `ea93212` |
| Slice port delays equal to the bus plan's shares | all 34 ports, every bit, both sides and edges; fails on the constraints before `2b5fd3e` (`cfg_rdata_valid` at 414.8 against 435.2 ps) | `make check-port-shares`, `ea93212` |
| Power | slice 54.5 mW; top 477.3 mW with the slices (TT, workload test) | sign-off `power`, `ea93212` |
| Static IR drop 0.7% slice, 2.3% top | slice 0.31% VDD, 0.49% VSS; top 1.66% VDD, 1.56% VSS with the slices' power | sign-off `ir`, `ea93212` |
| DRC, LVS, antennas | slice clean on the 44 windows the deck drew and the top on 555 of its 2,773 (markers in the rules that stock blocks also break are not judged); LVS by tracing the GDS's metal to the cells' pins (ASAP7 has no LVS deck and no antenna rules) | sign-off, `ea93212` |
| Equivalence of the routed netlist with the RTL | proved by sign-off (`equiv`, `rtl`) and by `make equiv` (EQUIVALENT) at both levels | `make signoff` on `ea93212` |
| Coverage 90% of lines and branches | slice 99.8% and 99.5%; top 99.2% and 98.0% | sign-off `coverage`, `ea93212` |
| Mutation bars (26 of 30, 14 of 20) | slice 27 of 30 and 19 of 20; top 27 of 30 and 19 of 20 | sign-off `mutants`, `ea93212` |
| Scan: 4 chains per slice, 36 at the top | the shift passes through every chain of the routed netlists (2,162 and 14,885 shifts) | `make scan-shift`, `ea93212` |
| No control output unknown after reset (four-state) | none unknown on the RTL and the routed netlists, idle, with a lookup from every host, and after a register read | `make xcheck`, `make xcheck-read`, `ea93212` |
| Bus plan: stations, layers, repeater pitch | every station and reset stage inside its fence and every repeater span within the pitch; the extracted flights at SS and FF, the layer shares and the hops from the completion router to X0 1 and X0 4 miss the plan and are listed (183 misses under 16 keys), since the flow's repairs, not the plan's repeaters, build the spine | `make check-bus-plan-final`, `ea93212` |
| SRAM clock pins at their planned offset | bucket banks 26.6 to 28.1 ps and range and bitmap banks 24.7 to 26.3 ps ahead of the registers' mean at SS, plan 30 +/- 10 ps | `make sram-offset`, `ea93212` |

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

It runs the bench, coverage and mutation subset of sign-off at both levels, synthesis, placement, clock trees, routing and the routed ECO stage of both levels at full size, early sign-off on each placed DEF, equivalence of each routed netlist with the RTL, the slice's port delays against the bus plan's shares, the floorplan and scan check, the bus-plan check, the scan shift simulation through every chain, the placed-timing gate and the routed checks (router violations, unrouted nets, unsupplied pins, unconstrained endpoints, constraints that match nothing, and negative slack unless `signoff/pending` lists it).
Each of the project's own checks is also run on a deliberately broken input (a rotated slice, a moved station, an opened chain link, a port pattern that reaches a second port), where it must fail.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off on the slice and then on the top, and then the project's own checks; it runs outside CI, and its failures are the next work. `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the flow's `THREADS`, and `SIGNOFF_FLAGS` adds options to both runs, such as `--record` (the top's whole run at `SIGNOFF_JOBS=12` took 75 minutes beside a CI run at release 1.1). A release run (`signoff run signoff/NAME.toml --release`) compares its figures with the record, so it follows a run with `--record` on the same layouts; sign-off refuses the two options together.
`make handoff` builds the views for chip integration.
`make model` runs the Murphi models outside CI.

The build holds ten descriptors per bucket, the package's default. `make DESC_PER_BUCKET=12 ...` builds the configuration of release 1.0 instead, through copies of the package, the design descriptions and the sign-off configurations in `build/config`; give it a build folder of its own (`BUILD=...`), since the stages' signatures carry the value and rebuild everything when it changes.
