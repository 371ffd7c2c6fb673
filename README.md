# Waratah-RTU

Waratah-RTU is the range translation and ownership unit of a CXL memory-pooling NIC.
It translates host physical addresses into memory-pool addresses, checks range ownership and write permission chunk by chunk, tags each request with its range's epoch, and counts requests until their completions return, so that a range can be revoked or invalidated and its old epoch drained.
It holds eight identical slices, one per host port (hardened once as `rtu_slice` and placed eight times), and a top level (`rtu_top`) with the crossbar to eight memory channels, the completion return, the register bridge and the epoch sequencer.
The target is ASAP7 at 1.47 GHz (680 ps at SS, 0.63 V, 100 C).

![Top level after placement](doc/pictures/rtu_top_placed.png)

The picture is the top after detailed placement: slices 0 to 3 in the south row and 4 to 7 mirrored above them, the spine between the rows, the crossbar and channel stations in the east region, and the southeast keep-out.

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned, given their power grids, scan-stitched and placed at full size; clock trees, routing, GDS and the whole sign-off run are not done yet.
RTL freeze has not been declared.
What is still open is listed in `signoff/pending` and below.

| Target (specification) | Measured | Run and commit |
|---|---|---|
| Host port to channel port, at most 20 cycles | 17 cycles | bench `latency`, sign-off bench subset at `c9b5162` |
| Sustained lookups, 8,000 per 1,000 cycles | 8,000 | bench `workload`, sign-off bench subset at `c9b5162` |
| Uniformly random channels, 6,800 per 1,000 cycles or more | 6,985 | bench `random_channels`, sign-off bench subset at `c9b5162` |
| Workload after a core reset in mid-traffic, 8,000 | 8,000 | bench `core_reset`, sign-off bench subset at `c9b5162` |
| About 340,000 cells (DESC_PER_BUCKET 2 to 12) | 313,678 synthesized at 12; 349,457 placed (8 x 31,497 + 97,481) | `runs/sizing.rst`; CI trial at `62b0748` |
| Core clock 680 ps at SS, placed WNS no worse than -34 ps | slice +24.9 ps, top +13.1 ps, TNS 0 (placement, ideal clocks) | `runs/README.rst`, CI trial at `62b0748` |
| Slice utilization 63% at RTL freeze | 63.0% at the floorplan, 65.1% placed; slice 112.1 x 198.7 um | `runs/README.rst`, CI trial at `62b0748` |
| SLVT at most 32% of cells | slice 6.5%, top 8.1% | CI trial at `62b0748` |
| Channels between slices at most 10 um | 8.9 um | `make check-floorplan` |
| Die about 1.3 wide to 1 tall | 600.9 x 462.2 um (1.30) | `make check-floorplan` |
| Equivalence of the last netlist with the RTL | proved at both levels (placed netlist) | `make equiv`, CI trial at `62b0748` |
| Scan: 4 chains per slice, 36 at the top | stitched; the shift passes through every chain (slice chains of 2,255 flops, top chains of up to 14,821) | `make scan-shift`, CI trial at `62b0748` |
| Bus plan: stations, layers, repeater pitch | stations fenced; check passes | `doc/bus_plan.rst`, `make check-bus-plan`, CI trial at `62b0748` |
| Core skew within 120 ps, clock tree | not built | open |
| Setup and hold at SS and FF with extracted parasitics | not run | open |
| Static IR drop 0.7% slice, 2.3% top | not run | open |
| DRC, LVS, antennas | not run | open |
| Mutation bars (26 of 30, 14 of 20) | slice 26 of 30 and 19 of 20 (met); top 21 of 30 (missed) and 18 of 20 | `runs/mutants.rst`, at `c9b5162` |
| Coverage 90% | not run (from RTL freeze) | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with `rtu_pkg.sv` holding every format and code |
| `tb/` | the self-checking top-level testbench, its reference model and the SRAM models |
| `model/` | Murphi models of the revoke protocol, the slice pipeline and the register handshake (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout stages, one Tcl script a stage |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The build needs the tools named in `tools/README.rst`, the OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), Verilator, and the machine's `signoff` command, which is the project's sign-off.
`make help` lists the targets.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench and mutation subset of sign-off at both levels, synthesis and placement of both levels at full size, early sign-off on each placed DEF, equivalence of each placed netlist with the RTL, the floorplan and scan check, the bus-plan check, the scan shift simulation through every chain, and the placed-timing gate.
Each of the project's own checks is also run on a deliberately broken input (a rotated slice, a moved station, an opened chain link), where it must fail.
`make model` runs the Murphi models outside CI.
