# Waratah-RTU

Waratah-RTU is the range translation and ownership unit of a CXL memory-pooling NIC.
It translates host physical addresses into memory-pool addresses, checks range ownership and write permission chunk by chunk, tags each request with its range's epoch, and counts requests until their completions return, so that a range can be revoked or invalidated and its old epoch drained.
It holds eight identical slices, one per host port (hardened once as `rtu_slice` and placed eight times), and a top level (`rtu_top`) with the crossbar to eight memory channels, the completion return, the register bridge and the epoch sequencer.
The target is ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C).

![Top level after routing](doc/pictures/rtu_top_routed.png)

The picture is the routed top of commit `e3cce86`: slices 0 to 3 in the south row and 4 to 7 mirrored above them, the spine between the rows, the crossbar and channel stations in the east region, and the southeast keep-out. The M8 and M9 supply mesh (2 um straps, a pair every 7.2 um) covers the whole die.

## Status

The slice is **signed off**. The top's whole run says **SIGNOFF OPEN**: everything passed but the mutation bar, which is listed.

- `rtu_slice`: the whole sign-off run on the layout of commit `c692591` (both modes, `--record`) says **SIGNOFF PASS**, 27 checks passed (`runs/route_second.rst`).
- `rtu_top`: the whole run on the layout of commit `e3cce86` (`signoff run signoff/rtu_top.toml -j 14 --record`, both modes, 134 minutes) says **SIGNOFF OPEN**, 28 checks passed: slack (setup +2.2 ps, hold +8.1 ps), electrical, clocks, DRC (593 windows), LVS, routing, IR drop (1.88% VDD, 1.77% VSS), power (525.6 mW), levels, equivalence, the RTL check, gate simulation, crossings, constraints and the rest. Open: mutants, 25 of 30 against a bar of 26 (listed). The top is therefore not signed off.
- `make signoff` ran end to end from a clean clone of commit `5e67651` on a fresh machine (`runs/make_signoff.rst`): the slice says **SIGNOFF PASS** (28 checks, the lock check included) and the top **SIGNOFF OPEN** (29 checks passed, mutants open) in 61 minutes at 14 jobs, with every figure equal to the runs above; of the project's own checks, only the listed misses failed (flat timing at SS and FF, the four-state register read).
- The whole CI entry (`.ci/run`) passed on a clean clone of commit `18f5f60` in 32 minutes at eight threads, with an empty `HOME`.
- The top's five surviving mutants were probed again (`runs/mutants.rst`): four give port traces identical to the unmodified RTL in all twelve runs, and the bridge's adds one `mgmt_clk` cycle of access time that the unmodified design may also take in silicon. A catch would need a change to the design or the draw, so the miss stands.
- An earlier whole run of the top on the layout of `c692591` was killed after 67 minutes by the out-of-memory killer, while other jobs ran beside it; it had found a 3.5 ps setup miss, which the flow of `e3cce86` closes.

RTL freeze is declared with the RTL of commit `ac58a17` (see `doc/spec.rst`); no RTL changed since.
Every miss is listed in `signoff/pending` and below, and the runs are recorded in `runs/` (`runs/route_first.rst`, `runs/route_second.rst`, `runs/make_signoff.rst`); `runs/signoff.csv` holds the figures of each level's last recorded whole run.

| Target (specification) | Measured | Run and commit |
|---|---|---|
| Host port to channel port, at most 20 cycles | 17 cycles on the RTL and on the routed netlists | sign-off bench; `make netlist-latency`, build of `e3cce86` |
| Sustained lookups, 8,000 per 1,000 cycles | 8,000 | sign-off bench, slice run on `c692591` |
| Uniformly random channels, 6,800 per 1,000 cycles or more | 6,985 | sign-off bench, slice run on `c692591` |
| Workload after a core reset in mid-traffic, 8,000 | 8,000 | sign-off bench, slice run on `c692591` |
| About 340,000 cells (DESC_PER_BUCKET 2 to 12) | 313,678 synthesized at 12; 469,714 routed standard cells (8 x 38,134 + 164,642) and 80 SRAMs, the growth being hold, port and repair buffers | `runs/sizing.rst`; `make final-figures`, build of `e3cce86` |
| Core clock 680 ps at SS and hold at FF, extracted parasitics | slice setup +13.4 ps, hold +4.7 ps; top +2.2 ps and +8.1 ps (layout of `e3cce86`; the layout of `c692591` missed setup by 3.5 ps) | slice run on `c692591`; top's whole run on `e3cce86` (timed by the slice's views) |
| Slice utilization 63% at RTL freeze | 63.4% routed (56% on the floorplan); slice 117.72 x 198.72 um | `make final-figures`, build of `e3cce86` |
| SLVT at most 32% of cells | slice 11.3%, top 16.2% | `make final-figures`, build of `e3cce86` |
| Channels between slices at most 10 um | 8.86 um | `make final-figures`, build of `e3cce86` |
| Die about 1.3 wide to 1 tall | 623.81 x 462.24 um (1.35), 288,347 um2 | `make final-figures`, build of `e3cce86` |
| Core skew within 120 ps across both levels | 108.9 ps at SS, 65.4 ps at FF (flat) | `make flat-timing`, build of `e3cce86` |
| Top's station and slice port register clocked within 30 ps | 41.6 to 65.9 ps at SS, 44.6 ps at FF across the slice pins (the slices' registers run 34 to 48 ps ahead of the top's; listed) | `make flat-timing` in `make signoff`, clean clone of `5e67651` |
| Flat timing across both levels with each slice's SPEF | setup -80.1 ps at SS (the core reset into slices 7 and 3, and the top's host_rej_data outputs; listed), hold +5.2 ps at FF; the top's side of most slice ports uses more than its budget (listed) | `make flat-timing`, build of `e3cce86` |
| Static IR drop 0.7% slice, 2.3% top | slice 0.49%; top 1.88% on VDD and 1.77% on VSS with the 50 um bump array | slice run on `c692591`; top runs on `c692591` and `e3cce86` |
| DRC, LVS, antennas | clean at both levels on the windows the deck drew (48 of the slice's 240, 593 of the top's 2,961; markers in the 14 and 16 rules that stock blocks also break are not judged); LVS by tracing the GDS's metal to the cells' pins (ASAP7 has no LVS deck and no antenna rules) | slice runs on `c692591`; top run on `e3cce86`; both again in `make signoff` on `5e67651` |
| Equivalence of the routed netlist with the RTL | proved by sign-off at both levels (`equiv` against the synthesized netlist, `rtl` against the RTL); `make equiv` proves each routed netlist again (EQUIVALENT) | sign-off runs (slice on `c692591`, top on `e3cce86`); `make equiv`, build of `e3cce86` |
| Coverage 90% of lines and branches | slice 99.8% and 98.9%, top 99.5% and 98.3% | sign-off `coverage` |
| Mutation bars (26 of 30, 14 of 20) | slice 27 of 30 and 19 of 20 (met); top 25 of 30 (missed by one, listed) and 19 of 20 | sign-off `mutants`, slice run on `c692591`, top run on `e3cce86` |
| Scan: 4 chains per slice, 36 at the top | the shift passes through every chain of the routed netlists | `make scan-shift`, build of `e3cce86` |
| No control output unknown after reset (four-state) | none unknown on the RTL and the routed netlists, idle and with a lookup from every host; a register read leaves `cfg_ack` unknown in a four-state netlist run (listed) | `make xcheck`, `make xcheck-read`, build of `e3cce86` |
| Bus plan: stations, layers, repeater pitch, segment flights | stations inside their fences and repeaters within the pitch (longest span 103.7 um); flights up to 472.6 ps at SS against budgets of 198.2 to 277.6, down to 7.6 ps at FF against 15, 64.7 to 82.3% of wire on M4 to M7 against 85%, and the router to X0 hop at 346.3 um against 300 (183 misses, listed) | `make check-bus-plan-final`, layout of `20c7aa0` |
| SRAM clock pins ahead of the flops | every SRAM ahead of the registers' mean at SS, by 23 to 109 ps (not one even offset; listed) | `make sram-offset`, build of `e3cce86` |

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
