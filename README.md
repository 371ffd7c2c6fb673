# Waratah-RTU

Waratah-RTU is the range translation and ownership unit of a CXL memory-pooling NIC.
It translates host physical addresses into memory-pool addresses, checks range ownership and write permission chunk by chunk, tags each request with its range's epoch, and counts requests until their completions return, so that a range can be revoked or invalidated and its old epoch drained.
It holds eight identical slices, one per host port (hardened once as `rtu_slice` and placed eight times), and a top level (`rtu_top`) with the crossbar to eight memory channels, the completion return, the register bridge and the epoch sequencer.
The target is ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C). Each bucket holds ten descriptors, so a slice reads five bucket banks and the unit holds 72 SRAMs.

![Top level after routing](doc/pictures/rtu_top_routed.png)

The picture is the routed top of commit `3e39fa5`: slices 0 to 3 in the south row and 4 to 7 mirrored above them, the spine between the rows with its station regions, the crossbar and channel stations in the east region, and the southeast keep-out. The M8 and M9 supply mesh covers the whole die.

## Status

The delivered top is an ECO on a frozen design. `rtl/`, `tb/` and the flow are those of commit `2b5fd3e`, so make rebuilds its routed top byte for byte, and the crossbar's matcher change (commits `a3a7308`, `53910bd`, `6bc6e47` and `3e39fa5`, design review row M1) with its tests stands as patches in `eco/matcher` that make applies to a copy. The ECO's stages (`make route-top-eco`, `runs/matcher_eco.rst`, `runs/accept_order.rst`) copy the new next-state logic of the matcher's matching path into the frozen top's finished database, retire the old accept pointers, give the new accept order bits clock leaves of their own, place the new logic again with the matcher's own cells, repair it before and after its route, and hold every path into the slices, the stations, the registers that these feed and the reset stages to its slack and flight in the frozen layout. The slice's layout is that of `2b5fd3e`. The layouts are those of commit `3e39fa5` in the working build, where every stage ran at eight threads; CI rebuilds them from a clean checkout.

With the matcher, each channel's turn stays on a slice that waits for it until the two are matched, and each slice accepts the channel that it accepted least recently. A slice then declines a channel's grants at most 14 times in a row, so a request at the head of its queue is matched within 255 cycles in which its channel has a free credit, however late any channel frees its entries; a channel that keeps its credits stops no request to another channel, and a lone request at a channel that two other hosts keep busy is served. The bench's latency run ends with these cases, with turn order phases that time a slice's accepts between two channels that grant together, and with late credit phases, in which a channel frees its entries only in windows while another host keeps it busy, swept over the windows' phase; the matcher of `6bc6e47` never sends one host's read there at two phases. `make xbar-stress` (in CI) drives the crossbar alone against held channels, lone requests, random traffic, late and bursty credits and an adversary, and holds every request to the bound.

- Met: both levels say SIGNOFF PASS in whole runs with `--record` in the working build of `3e39fa5`: the slice with 28 checks (setup +15.4 ps, hold +4.5 ps) and the ECO's top (`signoff/rtu_top_eco.toml`) with 30, its `[frozen]` table among them (ports, pin shapes, pin order and outline unchanged): setup +18.4 ps, hold +6.7 ps, 479.4 mW. The netlist meets the latency bound (17 cycles against 20). On the patched RTL and on the routed netlists the lone request reaches its channel within 22 cycles of its host port (bench limit 40), the held channel phases' reads within 19 cycles (limit 400), every host's turn order reads come two by two, four cycles apart, as the rule gives, and in the late credit phases the read leaves within 97 cycles of its host port with at most 4 of the other host's reads ahead of it (limit 272), where the matcher of `6bc6e47` never sends it at two phases. `make xbar-stress` holds every request of the crossbar alone to the bound (the adversary's longest wait at the head of a queue is 117 cycles with a free credit, against 255). The ECO's netlist is proved equal to the patched RTL (`make equiv`). On every figure that stands as a listed miss, on flat timing and on the hand-off's resolved constraints, the ECO's layout is no worse than that of `73b22cd`: four slice port groups miss their share on the top's side (five before; `xreq_data` 49.0 ps against 51.4), the bus plan has 169 misses under 16 listed keys (170 before), each key's worst flight and number of misses are the same or better, the resolved top outputs meet setup by 12.6 ps (11.0 before), and flat timing reads +10.0 ps at SS and +5.1 ps at FF as before; `runs/accept_order.rst` has the table. Every project check passes except flat timing at SS on the slice port budgets, which is listed.
- Not met: flat timing's port shares and the bus plan's flights stay listed misses in `signoff/pending` with their figures and causes.
- Open: the matcher's bound on a request's wait (the interface specification, section "Requests that meet") is derived by hand from its rules and checked by simulation, not proved by a tool. The bench's lone request phases meet the case that failed before only while the stations on its path stay as they are, and its held channel phases measure the best case of the release (design review row M1). One mutant of the top's draw survives in the new accept order logic (a second-iteration offer stuck at 1, which only moves a match to a later batch); the crossbar stress bench catches it and the top's bench does not (`runs/mutants.rst`). The slice's sign-off bench runs the frozen RTL and bench.
- `.ci/run` passed on a clean clone of `1fc1ad9` (the layout's scripts and tests; later commits change documents, the pending list's wording and the sign-off record) with CI's environment and an empty home folder, in 65 minutes; its final DEFs of the slice, the frozen top and the ECO's top equal those of the working build byte for byte. The ECO's top's mutation run took 979 s of it.
- `make handoff` built every view of the hand-off in the working build of `3e39fa5`, with the ECO's top; its slice port budget file is the table in `doc/integration.rst`.
- The SLVT swap of the start registers in the routed ECO stage of `c70e030`, which the layouts of that commit needed and the ECO's do not, stays in `eco/retired/slvt_start_registers.tcl`, outside the build and CI; it ran at `c70e030`. The matcher patch of the accept pointers that rest at most 32 cycles on a channel, which the layouts of `73b22cd` carried, stays in `eco/retired/matcher_accept_pointer.patch`; it ran at `73b22cd`.

Release 1.0 is the layouts of commit `b0b5a21` at twelve descriptors per bucket (`runs/release_1.0.rst`), which stays buildable with `make DESC_PER_BUCKET=12`. The change to ten follows the requirements' size as placed (`runs/sizing.rst`, design review row L1).

RTL freeze was declared with the RTL of commit `ac58a17`. The RTL changed since for reasons from reports and reviews, each named in its commit: the core reset reaches every unit and every slice through a stage register of its own, the reset synchronizers lost their test bypass, the register bridge's request tag is reset (design review rows F1 to G4), from release 1.1 the package's descriptors per bucket are ten (row L1), and the crossbar's matcher keeps each channel's turn on a waiting slice and has each slice accept the channel that it accepted least recently (row M1); that last change stands as the matcher ECO's patch.

Figures below are those of the working build of `3e39fa5` (the whole sign-off runs with `--record` there, and the project's own checks) unless a row says otherwise.

| Target (specification) | Measured | Run and commit |
|---|---|---|
| Host port to channel port, at most 20 cycles | 17 cycles on the patched RTL and on the routed netlists | sign-off bench; `make netlist-latency`, `3e39fa5` |
| Sustained lookups, 8,000 per 1,000 cycles | 8,000 | sign-off bench of the ECO's top, `3e39fa5` |
| Uniformly random channels, 6,800 per 1,000 cycles or more | 7,082 (6,985 with the frozen matcher in the slice's run) | sign-off bench, `3e39fa5` |
| Workload after a core reset in mid-traffic, 8,000 | 8,000 | sign-off bench, `3e39fa5` |
| About 340,000 cells and 72 SRAMs as placed | 333,797 placed (8 x 29,299 + 99,405 of the frozen top, 1.8% under) and 72 SRAMs at ten descriptors; 296,628 synthesized (8 x 26,930 + 81,188 of the patched top); 444,387 routed standard cells (8 x 34,215 + 170,667 of the ECO's top). Twelve (release 1.0) places 355,287 with 80 SRAMs | `runs/sizing.rst` (twelve, flow of `6c9c8e6`); `make final-figures`, `3e39fa5` |
| Core clock 680 ps at SS and hold at FF, extracted parasitics | slice setup +15.4 ps, hold +4.5 ps; top setup +18.4 ps, hold +6.7 ps | sign-off `slack`, `3e39fa5` |
| Port registers within 5% of the period of their mean | slice 8.6 ps; top 9.2 ps at SS, 10.4 at TT and 12.4 at FF (limit 34) | sign-off `clocks`, `3e39fa5` |
| Slice utilization 63% | 62.7% routed; slice 105.84 x 198.72 um (21,033 um2) | `make final-figures` and sign-off `goals`, `3e39fa5` |
| SLVT at most 32% of cells | slice 10.7%, top 16.9% | `make final-figures`, `3e39fa5` |
| Channels between slices at most 10 um | 8.64 um | `make final-figures`, `3e39fa5` |
| Die about 1.3 wide to 1 tall | 582.77 x 462.24 um (1.26), 269,379 um2 | `make final-figures` and sign-off `goals`, `3e39fa5` |
| Core skew within 120 ps across both levels | 64.4 ps at SS, 29.7 ps at FF (flat) | `make flat-timing`, `3e39fa5` |
| Top's station and slice port register clocked within 30 ps | up to 21.1 ps at SS and 19.4 ps at FF | `make flat-timing`, `3e39fa5` |
| Flat timing across both levels with each slice's SPEF | setup +10.0 ps at SS, hold +5.1 ps at FF; every slice pin has positive flat slack (+27.7 ps setup, +40.9 ps hold); at four port groups the top's side misses its share at SS, and at one (`req_data`, 1.1 ps) the slice's side (listed) | `make flat-timing`, `3e39fa5` |
| Slice port delays equal to the bus plan's shares | all 34 ports, every bit, both sides and edges; fails on the constraints before `2b5fd3e` (`cfg_rdata_valid` at 414.8 against 435.2 ps) | `make check-port-shares`, `3e39fa5` |
| Power | slice 54.5 mW; top 479.4 mW with the slices (TT, workload test) | sign-off `power`, `3e39fa5` |
| Static IR drop 0.7% slice, 2.3% top | slice 0.31% VDD, 0.49% VSS; top 1.66% VDD, 1.56% VSS with the slices' power | sign-off `ir`, `3e39fa5` |
| DRC, LVS, antennas | slice clean on the 44 windows the deck drew and the top on 555 of its 2,773 (markers in the rules that stock blocks also break are not judged); LVS by tracing the GDS's metal to the cells' pins (ASAP7 has no LVS deck and no antenna rules) | sign-off, `3e39fa5` |
| Equivalence of the routed netlist with the RTL | proved by sign-off (`equiv`, `rtl`) and by `make equiv` (EQUIVALENT) at both levels; the ECO's top against the patched RTL | sign-off and `make equiv`, `3e39fa5` |
| Coverage 90% of lines and branches | slice 99.8% and 99.5%; top 99.2% and 98.1% | sign-off `coverage`, `3e39fa5` |
| Mutation bars (26 of 30, 14 of 20) | slice 27 of 30 and 19 of 20; top 26 of 30 and 19 of 20 (the one survivor in the new accept order logic, a second-iteration offer stuck at 1, is caught by `make xbar-stress`, `runs/mutants.rst`) | sign-off `mutants`, `3e39fa5` |
| Scan: 4 chains per slice, 36 at the top | the shift passes through every chain of the routed netlists (2,162 and 15,045 shifts; the ECO's 224 accept order bits in place of 64 accept pointer registers lengthen top chain 0 to 14,981 flops) | `make scan-shift`, `3e39fa5` |
| No control output unknown after reset (four-state) | none unknown on the patched RTL and the routed netlists, idle and with a lookup from every host | `make xcheck`, `3e39fa5` |
| Bus plan: stations, layers, repeater pitch | every station and reset stage inside its fence and every repeater span within the pitch; the extracted flights at SS and FF, the layer shares and the hops from the completion router to X0 4 and X0 5 miss the plan and are listed (169 misses under 16 keys), since the flow's repairs, not the plan's repeaters, build the spine | `make check-bus-plan-final`, `3e39fa5` |
| SRAM clock pins at their planned offset | bucket banks 26.6 to 28.1 ps and range and bitmap banks 24.7 to 26.3 ps ahead of the registers' mean at SS, plan 30 +/- 10 ps | `make sram-offset`, `3e39fa5` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with `rtu_pkg.sv` holding every format and code |
| `tb/` | the self-checking top-level testbench, its reference model, the four-state reset bench and the SRAM models |
| `model/` | Murphi models of the revoke protocol, the slice pipeline and the register handshake (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages, one Tcl script a stage, from the floorplan to the finished routed database |
| `eco/` | the matcher ECO: the patches of the RTL and the bench, and its stages on the frozen top's routed database; `eco/retired` keeps an ECO script and a patch that the layouts no longer need |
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

A clean build of both levels and the ECO holds about 8 GB; `.ci/run` stops at once when less than 12 GB is free where it builds.

It runs the bench, coverage and mutation subset of sign-off at both levels, synthesis, placement, clock trees, routing and the routed ECO stage of both levels at full size, the matcher ECO on the routed top, early sign-off on each placed DEF, equivalence of each routed netlist with the RTL, the crossbar stress bench and its fault, the slice's port delays against the bus plan's shares, the floorplan and scan check, the bus-plan check, the scan shift simulation through every chain, the placed-timing gate and the routed checks (router violations, unrouted nets, unsupplied pins, unconstrained endpoints, constraints that match nothing, and negative slack unless `signoff/pending` lists it).
Each of the project's own checks is also run on a deliberately broken input (a rotated slice, a moved station, an opened chain link, a port pattern that reaches a second port), where it must fail.

`make signoff` rebuilds both levels and the matcher ECO from a clean checkout to GDS, runs the whole sign-off on the slice, the frozen top (`signoff/rtu_top.toml`) and the ECO's top (`signoff/rtu_top_eco.toml`, with its `[frozen]` table), and then the project's own checks; it runs outside CI, and its failures are the next work. `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the flow's `THREADS`, and `SIGNOFF_FLAGS` adds options to both runs, such as `--record` (the top's whole run at `SIGNOFF_JOBS=12` took 75 minutes beside a CI run at release 1.1). A release run (`signoff run signoff/NAME.toml --release`) compares its figures with the record, so it follows a run with `--record` on the same layouts; sign-off refuses the two options together.
`make handoff` builds the views for chip integration.
`make model` runs the Murphi models outside CI.

The build holds ten descriptors per bucket, the package's default. `make DESC_PER_BUCKET=12 ...` builds the configuration of release 1.0 instead, through copies of the package, the design descriptions and the sign-off configurations in `build/config`; give it a build folder of its own (`BUILD=...`), since the stages' signatures carry the value and rebuild everything when it changes.
