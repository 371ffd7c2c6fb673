#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

WRITERS = {
    "rtu_top.gds": "make: KLayout's DEF to GDS merge of the top's final DEF with the kit's cell layouts and the "
                   "slice's own GDS; the SRAM macros are empty cells, since the kit has no layout for them",
    "rtu_top.def": "flow/finish.tcl: write_def of the routed top (12_finish)",
    "rtu_top.v": "flow/finish.tcl: write_verilog of the routed top; the slices are instances of rtu_slice",
    "rtu_top.spef": "flow/finish.tcl: write_spef after extraction of the routed top (one RC corner in the kit)",
    "rtu_top.lef": "flow/views.tcl: write_abstract_lef of the routed top",
    "rtu_top_SS.lib": "flow/views.tcl: write_timing_model of the routed top at SS, in a session of its own",
    "rtu_top_TT.lib": "flow/views.tcl: write_timing_model of the routed top at TT, in a session of its own",
    "rtu_top_FF.lib": "flow/views.tcl: write_timing_model of the routed top at FF, in a session of its own",
    "rtu_top.func.sdc": "flow/handoff_sdc.tcl: constraints/rtu_top.func.sdc read on the routed top, written resolved",
    "rtu_top.shift.sdc": "flow/handoff_sdc.tcl: constraints/rtu_top.shift.sdc read on the routed top, written resolved",
    "rtu_top.bus_plan_check.txt": "scripts/check_bus_plan.tcl on the top's final DEF: stations, hops and repeaters",
    "rtu_slice.v": "flow/finish.tcl: write_verilog of the routed slice",
    "rtu_slice.spef": "flow/finish.tcl: write_spef after extraction of the routed slice (one RC corner in the kit)",
    "rtu_slice.lef": "flow/views.tcl: write_abstract_lef of the routed slice, pins and obstructions on M1 to M6",
    "rtu_slice_SS.lib": "flow/views.tcl: write_timing_model of the routed slice at SS, with clock tree path arcs",
    "rtu_slice_TT.lib": "flow/views.tcl: write_timing_model of the routed slice at TT, with clock tree path arcs",
    "rtu_slice_FF.lib": "flow/views.tcl: write_timing_model of the routed slice at FF, with clock tree path arcs",
    "rtu_slice.func.sdc": "flow/handoff_sdc.tcl: constraints/rtu_slice.func.sdc read on the routed slice, written resolved",
    "rtu_slice.shift.sdc": "flow/handoff_sdc.tcl: constraints/rtu_slice.shift.sdc read on the routed slice, written resolved",
    "rtu_slice.budgets.txt": "scripts/port_budgets.py from scripts/flat_timing.tcl at SS and FF on both routed "
                             "netlists and SPEFs",
    "bus_plan.rst": "copy of doc/bus_plan.rst",
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def checkout():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_manifest.py FOLDER SLICE_ODB TOP_ODB")
    folder, slice_db, top_db = sys.argv[1:]
    present = sorted(name for name in os.listdir(folder) if name != "MANIFEST.txt")
    missing = sorted(set(WRITERS) - set(present))
    unknown = sorted(set(present) - set(WRITERS))
    if missing or unknown:
        sys.exit(f"hand-off folder {folder}: missing {missing or 'nothing'}, not listed {unknown or 'nothing'}")

    print("Waratah-RTU hand-off")
    print(f"Written by make handoff from checkout {checkout()}.")
    print(f"Routed slice database {slice_db}, sha256 {digest(slice_db)}")
    print(f"Routed top database {top_db}, sha256 {digest(top_db)}")
    print()
    for name in present:
        path = os.path.join(folder, name)
        print(f"{name}  {os.path.getsize(path)} bytes  sha256 {digest(path)}")
        print(f"    {WRITERS[name]}")


main()
