#!/usr/bin/env python3
import sys

HEAD = "Slice pins, worst over the eight slices"


def pin_table(path):
    lines = open(path).read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith(HEAD)]
    if len(starts) != 1:
        sys.exit(f"{path}: no table of slice pins")
    rows = {}
    for line in lines[starts[0] + 5:]:
        if not line.strip():
            break
        fields = line.split(None, 8)
        if len(fields) < 8:
            sys.exit(f"{path}: unreadable row '{line}'")
        port, direction, bits, outside, inside, slack, top, slice_side = fields[:8]
        where = fields[8] if len(fields) > 8 else ""
        rows[port] = dict(direction=direction, bits=bits, outside=outside, inside=inside,
                          slack=slack, top=top, slice=slice_side, where=where)
    if not rows:
        sys.exit(f"{path}: the table of slice pins is empty")
    verdicts = [line for line in lines if line.startswith(("FAIL ", "FLAT TIMING "))]
    if not any(line.startswith("FLAT TIMING ") for line in verdicts):
        sys.exit(f"{path}: no verdict, so the flat run did not finish")
    return rows, verdicts


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: port_budgets.py SETUP_SS.rpt HOLD_FF.rpt OUTPUT")
    setup, setup_verdicts = pin_table(sys.argv[1])
    hold, hold_verdicts = pin_table(sys.argv[2])
    if setup.keys() != hold.keys():
        sys.exit("the setup and hold reports list different slice pins")

    out = []
    out.append("Port budgets of rtu_slice, as placed eight times in rtu_top (ps, clock period 680)")
    out.append("")
    out.append("Budget: the top's part (outside) and the slice's part (inside) of the period, counted from the mean")
    out.append("clock arrival at the slice's registers (constraints/rtu_slice.func.sdc; doc/bus_plan.rst, slice port")
    out.append("budgets). Minimum delays are 0 unless that file sets another. Top side and slice side: each pin's flat slack split at the budget")
    out.append("point, the top's margin and the slice's margin, worst over the eight slices, on the routed netlists")
    out.append("and extracted parasitics of both levels (scripts/flat_timing.tcl). A negative side is a budget that")
    out.append("side misses. A dash is a pin without a timed path (constant, false path in this mode, no load).")
    out.append("")
    header = "{:<20} {:<3} {:>4} | {:>7} {:>7} | {:>8} {:>8} {:>8} | {:>8} {:>8} {:>8} | {}"
    out.append(header.format("", "", "", "budget", "", "setup", "at SS", "", "hold", "at FF", "", ""))
    out.append(header.format("port", "dir", "bits", "top", "slice", "slack", "top", "slice",
                             "slack", "top", "slice", "worst pin at SS; at FF"))
    for port in sorted(setup):
        late = setup[port]
        early = hold[port]
        where = late["where"] if late["where"] == early["where"] else f"{late['where']}; {early['where']}"
        out.append(header.format(port, late["direction"], late["bits"], late["outside"], late["inside"],
                                 late["slack"], late["top"], late["slice"],
                                 early["slack"], early["top"], early["slice"], where))
    out.append("")
    out.append("Verdicts of the flat runs")
    out.extend(f"SS: {line}" for line in setup_verdicts)
    out.extend(f"FF: {line}" for line in hold_verdicts)
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(out) + "\n")


main()
